# SPARE-CELL BASE OF RELEASE 1.5
# Release 1.4's own checks on the base's final layouts, and the checks of
# the spare groups themselves. Outputs stay under build/spare_checks.
SPARE_OUT := build/spare_checks
SPARE_TILE := build/prf_tile_spare
SPARE_TOP := build/prf_top_spare
SPARE_TILE_FINAL := $(SPARE_TILE)/final/prf_tile
SPARE_TOP_FINAL := $(SPARE_TOP)/final/prf_top
SPARE_TILE_CHAINS := $(SPARE_TILE)/place/scan_chains.txt
SPARE_TOP_CHAINS := $(SPARE_TOP)/place/scan_chains.txt
SPARE_TILE_GROUPS := 16
SPARE_TOP_GROUPS := 11
SPARE_FLOW := prf_tile_spare
spare_flow_value = $(shell $(call run_flow,$(SPARE_FLOW),print-$(1)) | sed -n 's/^$(1): //p')
spare_lefs = $(call spare_flow_value,SC_LEF) $(call spare_flow_value,ADDITIONAL_LEFS)

SPARE_CHECK_VARS = GRADE_TILE_LEVEL=prf_tile_spare GRADE_TOP_LEVEL=prf_top_spare GRADE_TILE=$(SPARE_TILE) \
  GRADE_TOP=$(SPARE_TOP) GRADE_OUT=$(SPARE_OUT) \
  GRADE_FLOW=$(SPARE_FLOW) GRADE_SDC_SUFFIX=_r96 GRADE_NAME="the spare-cell base of release 1.5"

SPARE_OWN_CHECKS := spare-check-top-chains spare-measure-slvt spare-measure-gating spare-scan-shift \
  spare-reset-sim-final spare-flat-timing spare-lists spare-distance spare-utilization

.PHONY: spare-own-checks $(SPARE_OWN_CHECKS) spare-power-layouts spare-power-seeds spare-power-ratios spare-power-spares \
  spare-power-table

# Every check runs even after one has failed, and the failed ones are named
# at the end.
spare-own-checks:
	+failed=''; for check in $(SPARE_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	test -z "$$failed" || { echo "Spare base checks failed:$$failed"; exit 1; }

# CHAINS, SLVT AND GATING
spare-check-top-chains:
	+$(MAKE) --no-print-directory grade-check-top-chains $(SPARE_CHECK_VARS)

spare-measure-slvt:
	$(MAKE) measure-slvt SLVT_LAYOUTS="$(SPARE_TILE_FINAL).def $(SPARE_TOP_FINAL).def"

# Spare flops count among the gated flops. Each must hang below its own
# group's gate, in the tile below the tile gate as well.
spare-measure-gating:
	$(PYTHON) scripts/measure_gating.py --tile $(SPARE_TILE_FINAL).v --top $(SPARE_TOP_FINAL).v \
	  --spare-groups $(SPARE_TILE_GROUPS) $(SPARE_TOP_GROUPS)

# SCAN SHIFT
# Every chain of both levels, whose lengths come from the chain reports,
# which must hold every spare flop.
spare-scan-shift:
	+status=0; \
	$(MAKE) --no-print-directory grade-scan-shift $(SPARE_CHECK_VARS) || status=1; \
	for level in $(SPARE_TILE_CHAINS):$(SPARE_TILE_GROUPS) $(SPARE_TOP_CHAINS):$(SPARE_TOP_GROUPS); do \
	  chains=$${level%:*}; groups=$${level#*:}; \
	  found=$$(grep -c ' spare_g[0-9]*_flop$$' $$chains) || status=1; \
	  echo "$$chains: $$found spare flops in the chains, of $$groups groups"; \
	  test "$$found" = "$$groups" || { echo "FAIL $$chains holds $$found spare flops, not $$groups"; status=1; }; \
	done; \
	exit $$status

# FOUR-STATE RESET
# The derivative's own reset bench, as release 1.4 runs it
spare-reset-sim-final: $(R96_SRC)/.patched
	+$(MAKE) --no-print-directory reset-sim-placed RESET_TILE_NETLIST=$(SPARE_TILE_FINAL).v \
	  RESET_TOP_NETLIST=$(SPARE_TOP_FINAL).v RESET_BENCH=$(R96_TB)/reset_tb.sv \
	  RESET_NAME="final prf_top of the spare-cell base" MEASURE=$(SPARE_OUT)/measure TILE_FLOW=$(SPARE_FLOW) \
	  MODEL_NETLISTS="$(SPARE_TILE_FINAL).v $(SPARE_TOP_FINAL).v" \
	  CELL_MODEL_OPTIONS="--gate-model tests/models/ICGx1_ASAP7_75t_R.v"

# FLAT TIMING
# Release 1.4's floors: setup +31 ps at SS, hold +5 ps
spare-flat-timing:
	$(MAKE) flat-timing FLAT=$(SPARE_OUT)/flat FLAT_TILE=$(SPARE_TILE_FINAL) FLAT_TOP=$(SPARE_TOP_FINAL) \
	  FLAT_SDC=constraints/prf_top_r96_func.sdc TILE_FLOW=$(SPARE_FLOW) \
	  FLAT_FLOORS="--setup-floor-ps 31 --hold-floor-ps 5"

# SPARE GROUPS
# The lists for the hand-off: place, cell, clock domain and scan place of
# every spare cell. In the top chains 32 to 35 shift on clk and 36 and 37 on
# fab_clk.
spare-lists:
	mkdir -p $(SPARE_OUT)
	+status=0; \
	$(PYTHON) scripts/spare_list.py --level prf_tile --def $(SPARE_TILE_FINAL).def --lef $(spare_lefs) \
	  --netlist $(SPARE_TILE_FINAL).v --chains $(SPARE_TILE_CHAINS) --chain-domain 0:3=clk \
	  --groups $(SPARE_TILE_GROUPS) --out $(SPARE_OUT)/prf_tile_spare_cells.txt || status=1; \
	$(PYTHON) scripts/spare_list.py --level prf_top --def $(SPARE_TOP_FINAL).def --lef $(spare_lefs) \
	  --netlist $(SPARE_TOP_FINAL).v --chains $(SPARE_TOP_CHAINS) --chain-domain 32:35=clk --chain-domain 36:37=fab_clk \
	  --groups $(SPARE_TOP_GROUPS) --out $(SPARE_OUT)/prf_top_spare_cells.txt || status=1; \
	exit $$status

# The distance is the spare plan's, from 40 ps of detour at SS. In the top
# only the synthesized cells count as the function, since the port buffers
# and repeaters of the layout give way to wire in a change.
SPARE_DISTANCE_UM := 16.67

spare-distance:
	+status=0; \
	$(PYTHON) scripts/spare_distance.py --level prf_tile --def $(SPARE_TILE_FINAL).def --lef $(spare_lefs) \
	  --groups $(SPARE_TILE_GROUPS) --distance-um $(SPARE_DISTANCE_UM) --synthesized $(SPARE_TILE)/synth/prf_tile.v || status=1; \
	$(PYTHON) scripts/spare_distance.py --level prf_top --def $(SPARE_TOP_FINAL).def --lef $(spare_lefs) \
	  --groups $(SPARE_TOP_GROUPS) --distance-um $(SPARE_DISTANCE_UM) --synthesized $(SPARE_TOP)/synth/prf_top.v || status=1; \
	exit $$status

spare-utilization:
	+status=0; \
	$(PYTHON) scripts/spare_area.py --level prf_tile --def $(SPARE_TILE_FINAL).def --lef $(spare_lefs) \
	  --floorplan $(SPARE_TILE)/floorplan/floorplan.json --groups $(SPARE_TILE_GROUPS) || status=1; \
	$(PYTHON) scripts/spare_area.py --level prf_top --def $(SPARE_TOP_FINAL).def --lef $(spare_lefs) \
	  --floorplan $(SPARE_TOP)/floorplan/floorplan.json --groups $(SPARE_TOP_GROUPS) || status=1; \
	exit $$status

# POWER AT THREE SEEDS AND THREE CORNERS
# The base's layouts with the parasitics of their own sign-off at SS and FF
# and release 1.4's bench, run as release 1.4's are. The table holds idle at
# most 15% and half load at most 58% of full load in every report. The
# spares' own power is read from the same reports: their cells, and their
# clock gates' share of the clock cells above them. Each level's spares
# must stay within 1% of its full load, and the base's full load less its
# spares within 1% of release 1.4's reference.
# The spare tie-high outputs drive nets that no cell reads, which carry no
# parasitics until a change takes them, so the report lists them with the
# unread drivers (scripts/spare_power_report.tcl).
SPARE_POWER_GOALS := --half-goal-pct 58
SPARE_POWER_SEEDS := $(POWER_SEEDS_OUT)/release-1.5-base
SPARE_SIGNOFF_TILE := build/signoff/prf_tile_spare
SPARE_SIGNOFF_TOP := build/signoff/prf_top_spare
power_release_1_5_base = POWER_TILE=$(SPARE_TILE)/final POWER_TOP=$(SPARE_TOP)/final \
  POWER_SIGNOFF_TILE=$(SPARE_SIGNOFF_TILE) POWER_SIGNOFF_TOP=$(SPARE_SIGNOFF_TOP) POWER_TB=$(R96_TB)/prf_tb.sv \
  POWER_SDC=constraints/prf_top_r96_func.sdc TILE_FLOW=$(SPARE_FLOW) POWER_REPORT_SCRIPT=scripts/spare_power_report.tcl \
  CELL_MODEL_OPTIONS="--gate-model tests/models/ICGx1_ASAP7_75t_R.v"

# The base's table: idle and half load against full load in every report
spare_power_ratios = $(PYTHON) scripts/power_seeds.py --release release-1.5-base --folder $(SPARE_POWER_SEEDS) \
  --corners $(POWER_CORNER_LIST) > $(SPARE_POWER_SEEDS)/table.txt

# The spares' own power by level, and the base less its spares against the reference
spare_power_spares = $(PYTHON) scripts/spare_power.py --release release-1.5-base --folder $(SPARE_POWER_SEEDS) \
  --tile-netlist $(SPARE_TILE_FINAL).v --top-netlist $(SPARE_TOP_FINAL).v --reference-table $(R96_POWER_REFERENCE) \
  --corners $(POWER_CORNER_LIST) --details $(SPARE_POWER_SEEDS)/spares > $(SPARE_POWER_SEEDS)/spares.txt

spare-power-layouts:
	for file in $(foreach kind,v def spef,$(SPARE_TILE_FINAL).$(kind) $(SPARE_TOP_FINAL).$(kind)); do \
	  test -s $$file || { echo "FAIL power seeds: $$file is missing"; exit 1; }; \
	done

# Both tables are printed, also where the first fails.
spare-power-seeds: $(R96_SRC)/.patched spare-power-layouts
	$(call power_seed_runs,release-1.5-base,$(power_release_1_5_base),POWER_GOALS="$(SPARE_POWER_GOALS)")
	status=0; $(spare_power_ratios) || status=1; cat $(SPARE_POWER_SEEDS)/table.txt; \
	$(spare_power_spares) || status=1; cat $(SPARE_POWER_SEEDS)/spares.txt; exit $$status

# The reports again from the power logs as they stand, and the base's table
spare-power-ratios:
	set -e; for seed in $(POWER_SEED_LIST); do for corner in $(POWER_CORNER_LIST); do \
	  $(MAKE) --no-print-directory power-report $(power_release_1_5_base) POWER=$(SPARE_POWER_SEEDS)/seed$$seed \
	    POWER_SEED=$$seed POWER_CORNER=$$corner POWER_GOALS="$(SPARE_POWER_GOALS)" > $(SPARE_POWER_SEEDS)/seed$$seed-$$corner.log 2>&1 \
	    || echo "report exit $$?" >> $(SPARE_POWER_SEEDS)/seed$$seed-$$corner.log; \
	done; done
	status=0; $(spare_power_ratios) || status=1; cat $(SPARE_POWER_SEEDS)/table.txt; exit $$status

# The spares' table from the power reports as they stand
spare-power-spares:
	status=0; $(spare_power_spares) || status=1; cat $(SPARE_POWER_SEEDS)/spares.txt; exit $$status

spare-power-table:
	+status=0; $(MAKE) --no-print-directory spare-power-ratios || status=1; \
	$(MAKE) --no-print-directory spare-power-spares || status=1; exit $$status
