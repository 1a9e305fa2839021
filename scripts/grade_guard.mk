# RELEASE INPUTS
# Every file that the manifests of releases 1.0.1 and 1.1 or the ECO build
# from stays as release 1.1 left it, because each manifest names the last
# commit that touched its inputs. The check fails on a committed change since
# release 1.1's commit and on a change in the checkout.
RELEASE_COMMIT := 90ac97a5a411ccf9f9944dd01d16dc4fba343d42
RELEASE_INPUTS = $(sort $(handoff_inputs_prf_tile) $(handoff_inputs_prf_top) $(ECO_LAYOUT_INPUTS) \
  $(ECO_PATCHES) $(rtl_prf_top) tb/prf_tb.sv $(wildcard model/*.py))

.PHONY: release-inputs grade-synth-check grade-power-ratio grade-power-report

# The inputs of the 950 MHz grade's layouts (release 1.2) stay as release
# 1.2 left them, for the same reason.
GRADE_RELEASE_COMMIT := c17a7c4fd5e4ac3d2af93182a3ecb9fe499cf3c7
GRADE_RELEASE_INPUTS = $(sort $(handoff_inputs_prf_tile_950) $(handoff_inputs_prf_top_950))

# The inputs of release 1.3's layouts stay as its release commit left them,
# since the derivative builds beside it.
LP_RELEASE_COMMIT := 52ec706e5a62df9915d4f81300aa44b0f3829616
LP_RELEASE_INPUTS = $(sort $(handoff_inputs_prf_tile_lp) $(handoff_inputs_prf_top_lp))

# The inputs of release 1.4's layouts stay as its release commit left them,
# since the spare-cell base of release 1.5 builds beside it from them.
R96_RELEASE_COMMIT := 040e376fcec91f735fc0174c8f7d9da73cb9a0a8
R96_RELEASE_INPUTS = $(sort $(handoff_inputs_prf_tile_r96) $(handoff_inputs_prf_top_r96))

# The inputs of release 1.5's layouts, the base's and the change's, stay as
# its release commit left them, since its hand-off manifest names that state.
R15_RELEASE_COMMIT := 5aa1560eaf3cc485009f80a4461030ff12302451
R15_RELEASE_INPUTS = $(sort $(handoff_inputs_prf_tile_spare) $(handoff_inputs_prf_top_spare) $(ECO2_LAYOUT_INPUTS))

release-inputs:
	$(PYTHON) scripts/release_inputs.py --commit $(RELEASE_COMMIT) $(RELEASE_INPUTS)
	$(PYTHON) scripts/release_inputs.py --commit $(GRADE_RELEASE_COMMIT) $(GRADE_RELEASE_INPUTS)
	$(PYTHON) scripts/release_inputs.py --commit $(LP_RELEASE_COMMIT) $(LP_RELEASE_INPUTS)
	$(PYTHON) scripts/release_inputs.py --commit $(R96_RELEASE_COMMIT) $(R96_RELEASE_INPUTS)
	$(PYTHON) scripts/release_inputs.py --commit $(R15_RELEASE_COMMIT) $(R15_RELEASE_INPUTS)

# TILE AREA OF THE GRADE
# The grade's tile keeps release 1.1's outline, and the floorplan derives the
# die from the synthesized cell area, so the grade's synthesis may grow by
# 0.9% at most. The die is derived here as the floorplan step would, into a
# folder of its own. The grade's synthesis is read as it stands and never
# rebuilt here, because its layout runs from it.
GRADE_GUARD := build/grade_guard
GRADE_TILE_REPORT ?= build/prf_tile_950/synth/results.rpt
GRADE_TILE_NETLIST ?= build/prf_tile_950/synth/prf_tile.v
GRADE_AREA_GROWTH_PCT := 0.9
grade_tile_value = $(shell $(call run_flow,prf_tile_950,print-$(1)) | sed -n 's/^$(1): //p')

grade-synth-check:
	$(MAKE) synth LEVEL=prf_tile
	test -s $(GRADE_TILE_NETLIST) || { echo "FAIL grade tile: $(GRADE_TILE_NETLIST) is missing"; exit 1; }
	rm -rf $(GRADE_GUARD)/floorplan && mkdir -p $(GRADE_GUARD)
	$(PYTHON) $(floorplan_script_prf_tile_950) --netlist $(GRADE_TILE_NETLIST) --out $(GRADE_GUARD)/floorplan \
	  --lef $(call grade_tile_value,SC_LEF) $(call grade_tile_value,ADDITIONAL_LEFS) > $(GRADE_GUARD)/floorplan.log
	$(PYTHON) scripts/grade_area.py --grade $(GRADE_TILE_REPORT) --release build/prf_tile/synth/results.rpt \
	  --growth-pct $(GRADE_AREA_GROWTH_PCT) --floorplan $(GRADE_GUARD)/floorplan/floorplan.json \
	  --limits signoff/prf_tile.limits.toml

# POWER OF THE GRADE
# The three power runs on the grade's final layouts, with release 1.1's
# patched top RTL and bench, at the grade's period. Libraries and LEF come
# from the grade's tile flow, which loads SLVT, and every clock gate other
# than the hand-modelled one gets a copy of that model.
GRADE_POWER ?= build/power_950
GRADE_PERIOD_NS := 1.052
GRADE_POWER_TILE ?= build/prf_tile_950/final
GRADE_POWER_TOP ?= build/prf_top_950/final
GRADE_POWER_SIGNOFF_TILE ?= build/signoff/prf_tile_950
GRADE_POWER_SIGNOFF_TOP ?= build/signoff/prf_top_950
grade_power = POWER=$(GRADE_POWER) POWER_PERIOD_NS=$(GRADE_PERIOD_NS) \
  POWER_TILE=$(GRADE_POWER_TILE) POWER_TOP=$(GRADE_POWER_TOP) \
  POWER_SIGNOFF_TILE=$(GRADE_POWER_SIGNOFF_TILE) POWER_SIGNOFF_TOP=$(GRADE_POWER_SIGNOFF_TOP) \
  POWER_TB=$(ECO_TB)/prf_tb.sv POWER_SDC=constraints/prf_top_950_func.sdc POWER_DELAYS=$(GRADE_POWER)/delays \
  TILE_FLOW=prf_tile_950 CELL_MODEL_OPTIONS="--gate-model tests/models/ICGx1_ASAP7_75t_R.v"

grade-power-ratio: $(ECO_SRC)/.patched
	for file in $(foreach kind,v def spef,$(GRADE_POWER_TILE)/prf_tile.$(kind) $(GRADE_POWER_TOP)/prf_top.$(kind)); do \
	  test -s $$file || { echo "FAIL grade power: $$file is missing"; exit 1; }; \
	done
	$(MAKE) power-ratio $(grade_power)

# The report alone, on the grade's runs as they stand
grade-power-report:
	$(MAKE) power-report $(grade_power)
