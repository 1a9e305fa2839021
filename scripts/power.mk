# POWER RATIOS
POWER := build/power
POWER_TILE ?= build/prf_tile/final
POWER_TOP ?= build/prf_top/final
POWER_NETLISTS := $(POWER_TILE)/prf_tile.v $(POWER_TOP)/prf_top.v
POWER_BENCH := $(POWER)/asap7_cells.v tests/models/ICGx1_ASAP7_75t_R.v $(POWER_NETLISTS) tb/prf_tb.sv
POWER_RUNS := workload half idle

# The report takes the full-load run first. Another order (idle half
# workload) checks that the verdict fails.
POWER_REPORT_ORDER ?= $(POWER_RUNS)

.PHONY: power-ratio ir-maps
.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER)/$(run).vcd $(POWER)/$(run).power.log)

power-ratio: $(foreach run,$(POWER_RUNS),$(POWER)/$(run).power.log)
	$(PYTHON) scripts/power_ratio.py report $(foreach run,$(POWER_REPORT_ORDER),$(POWER)/$(run).power.log)

$(POWER)/asap7_cells.v: $(POWER_NETLISTS) scripts/cell_models.py
	mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --liberty $(call tile_flow_value,WC_NLDM_LIB_FILES) \
	  --netlist $(POWER_NETLISTS) --skip ICGx1_ASAP7_75t_R --out $@

# WINDOW
# The workload run on the netlists sets the window, and every dump is cut to it.
$(POWER)/window.log: $(POWER_BENCH)
	$(call simulate_threads,$(POWER_BENCH),prf_tb,+test=workload +seed=1,$@)

$(POWER)/window.sv: $(POWER)/window.log scripts/power_ratio.py
	$(PYTHON) scripts/power_ratio.py window --log $< --out $@

# ACTIVITY
$(POWER)/%.vcd: $(POWER)/window.sv $(POWER_BENCH)
	$(call simulate_tops,$(POWER_BENCH) $<,prf_tb power_window,+test=$* +seed=1 +power_vcd=$(POWER)/$*.full.vcd,$(POWER)/$*.sim.log)
	$(PYTHON) scripts/power_ratio.py cut --window-log $(POWER)/window.log --log $(POWER)/$*.sim.log \
	  --vcd $(POWER)/$*.full.vcd --out $@
	rm -f $(POWER)/$*.full.vcd

# POWER
# Typical corner, with the routed parasitics of both levels.
$(POWER)/%.power.log: $(POWER)/%.vcd scripts/power_report.tcl $(POWER_TILE)/prf_tile.spef $(POWER_TOP)/prf_top.spef
	POWER_LEF="$(call tile_flow_value,TECH_LEF) $(call tile_flow_value,SC_LEF) $(call tile_flow_value,ADDITIONAL_LEFS)" \
	  POWER_LIBERTY="$(call tile_flow_value,TC_NLDM_LIB_FILES)" POWER_SDC=constraints/prf_top_func.sdc \
	  POWER_TILE_NETLIST=$(POWER_TILE)/prf_tile.v POWER_TOP_NETLIST=$(POWER_TOP)/prf_top.v \
	  POWER_TILES="$(foreach tile,0 1 2 3 4 5 6 7,u_tile_$(tile))" \
	  POWER_TILE_SPEF=$(POWER_TILE)/prf_tile.spef POWER_TOP_SPEF=$(POWER_TOP)/prf_top.spef \
	  POWER_SCOPE=prf_tb/dut POWER_VCD=$< \
	  $(call layout_script,$(CURDIR)/scripts/power_report.tcl,$@.new)
	mv $@.new $@

# IR MAPS
# The supply is the typical corner's, at which sign-off measures power.
IR_LEVEL ?= prf_tile
IR_RUN ?= build/signoff/$(IR_LEVEL)

ir-maps:
	$(PYTHON) scripts/ir_map.py --run $(IR_RUN) --level $(IR_LEVEL) --out doc/images \
	  --liberty $(firstword $(call tile_flow_value,TC_NLDM_LIB_FILES))
