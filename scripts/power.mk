# POWER RATIOS
POWER := build/power
POWER_TILE ?= build/prf_tile/final
POWER_TOP ?= build/prf_top/final
POWER_NETLISTS := $(POWER_TILE)/prf_tile.v $(POWER_TOP)/prf_top.v
POWER_TB ?= tb/prf_tb.sv
POWER_BENCH := $(POWER)/asap7_cells.v tests/models/ICGx1_ASAP7_75t_R.v $(POWER_NETLISTS) $(POWER_TB)
POWER_RUNS := workload half idle
POWER_TILES ?= $(foreach tile,0 1 2 3 4 5 6 7,u_tile_$(tile))
POWER_SDC ?= constraints/prf_top_func.sdc

# PERIOD
# Every simulation runs the bench at this clock period, and the report
# rejects a run whose bench printed another one. A run at the bench's own
# default keeps the stamp that it had before the period was a setting, so
# its dumps stay current.
POWER_BENCH_PERIOD_NS := 1.176
POWER_PERIOD_NS ?= $(POWER_BENCH_PERIOD_NS)
power_period = +period_ns=$(POWER_PERIOD_NS)
power_period_stamp = $(filter-out $(POWER_BENCH_PERIOD_NS),$(POWER_PERIOD_NS))

# SEED
# The workload, half and idle runs and the window run take one seed of the
# bench's traffic. Seed 1 keeps the stamp that it had before the seed was a
# setting, and the report rejects a run whose bench printed another seed.
POWER_SEED ?= 1
power_seed_stamp = $(addprefix seed,$(filter-out 1,$(POWER_SEED)))

# CORNER
# Sign-off extracts one set of parasitics for ASAP7 and times every corner
# with it. TT keeps the flow's routed SPEF, and SS and FF read sign-off's
# extraction of the same layouts from its run folders.
POWER_CORNER ?= TT
POWER_PARASITICS ?= $(if $(filter TT,$(POWER_CORNER)),flow,signoff)
POWER_SIGNOFF_TILE ?= build/signoff/prf_tile
POWER_SIGNOFF_TOP ?= build/signoff/prf_top
POWER_DELAYS := build/power_delays
POWER_DELAYED ?= no
ifeq ($(POWER_DELAYED),yes)
power_dumps := $(POWER_DELAYS)/$(POWER_CORNER)-$(POWER_PARASITICS)
else
power_dumps := $(POWER)
endif
POWER_OUT ?= $(if $(filter yes,$(POWER_DELAYED)),$(power_dumps),$(POWER)/$(POWER_CORNER)-$(POWER_PARASITICS))
ifeq ($(filter TT SS FF,$(POWER_CORNER)),)
$(error POWER_CORNER is TT, SS or FF, not $(POWER_CORNER))
endif

power_libs_TT = $(call tile_flow_value,TC_NLDM_LIB_FILES)
power_libs_SS = $(call tile_flow_value,WC_NLDM_LIB_FILES)
power_libs_FF = $(call tile_flow_value,BC_NLDM_LIB_FILES)
power_tile_spef_flow := $(POWER_TILE)/prf_tile.spef
power_top_spef_flow := $(POWER_TOP)/prf_top.spef
power_tile_spef_signoff := $(POWER_SIGNOFF_TILE)/parasitics/$(POWER_CORNER).spef
power_top_spef_signoff := $(POWER_SIGNOFF_TOP)/parasitics/$(POWER_CORNER).spef
POWER_TILE_SPEF := $(power_tile_spef_$(POWER_PARASITICS))
POWER_TOP_SPEF := $(power_top_spef_$(POWER_PARASITICS))
ifeq ($(POWER_TILE_SPEF),)
$(error POWER_PARASITICS is flow or signoff, not $(POWER_PARASITICS))
endif

# GOALS
# A release can set goals beside the limits: a lower half-load ratio, and
# caps in mW on the half-load and full-load runs (see the report's options).
POWER_GOALS ?=

# The report takes the full-load run first. Another order (idle half
# workload) checks that the verdict fails.
POWER_REPORT_ORDER ?= $(POWER_RUNS)

.PHONY: power-ratio power-report ir-maps
.SECONDARY: $(foreach run,$(POWER_RUNS),$(power_dumps)/$(run).vcd $(POWER_OUT)/$(run).power.log)

# The bench logs are those of the window run and of the runs whose dumps
# the reports read.
power_report = $(PYTHON) scripts/power_ratio.py report --corner $(POWER_CORNER) \
  --period-ns $(POWER_PERIOD_NS) --seed $(POWER_SEED) $(POWER_GOALS) $(foreach log,$(POWER)/window.log $(foreach run,$(POWER_RUNS),$(power_dumps)/$(run).sim.log),--bench-log $(log)) \
  $(foreach run,$(POWER_REPORT_ORDER),$(POWER_OUT)/$(run).power.log)

power-ratio: $(foreach run,$(POWER_RUNS),$(POWER_OUT)/$(run).power.log)
	$(power_report)

# The report alone, on the runs as they stand
power-report:
	$(power_report)

# DUMP INPUTS
# The dumps are redone when the content of the netlists or the bench
# changes, not when a checkout only touches them.
$(POWER)/stamps/dumps: FORCE
	$(call stamp,$(POWER_NETLISTS) tests/models/ICGx1_ASAP7_75t_R.v $(POWER_TB) scripts/cell_models.py scripts/power_window.py,$(power_period_stamp) $(power_seed_stamp))

$(POWER)/asap7_cells.v: $(POWER)/stamps/dumps
	mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --liberty $(call tile_flow_value,WC_NLDM_LIB_FILES) \
	  --netlist $(POWER_NETLISTS) --skip ICGx1_ASAP7_75t_R $(CELL_MODEL_OPTIONS) --out $@

# WINDOW
# The workload run on the netlists sets the window, and every dump is cut to it.
$(POWER)/window.log: $(POWER)/stamps/dumps $(POWER)/asap7_cells.v
	$(call simulate_threads,$(POWER_BENCH),prf_tb,+test=workload +seed=$(POWER_SEED) $(power_period),$@)

$(POWER)/window.sv: $(POWER)/window.log
	$(PYTHON) scripts/power_window.py window --log $< --out $@

# ACTIVITY
$(POWER)/%.vcd: $(POWER)/window.sv $(POWER)/stamps/dumps $(POWER)/asap7_cells.v
	$(call simulate_tops,$(POWER_BENCH) $<,prf_tb power_window,+test=$* +seed=$(POWER_SEED) $(power_period) +power_vcd=$(POWER)/$*.full.vcd,$(POWER)/$*.sim.log)
	$(PYTHON) scripts/power_window.py cut --window-log $(POWER)/window.log --log $(POWER)/$*.sim.log \
	  --vcd $(POWER)/$*.full.vcd --out $@
	rm -f $(POWER)/$*.full.vcd

# PARASITICS
# Sign-off's extraction is read only when its run read the final DEF that
# the netlists belong to. The record is rewritten only when it changes, and
# no DEF is a prerequisite, because make could build one.
$(POWER_OUT)/parasitics.log: FORCE
	mkdir -p $(@D)
	set -e; { \
	  $(if $(filter signoff,$(POWER_PARASITICS)), \
	    $(PYTHON) scripts/power_ratio.py layout --def $(POWER_TILE)/prf_tile.def --extracted $(POWER_SIGNOFF_TILE)/layout/final.def; \
	    $(PYTHON) scripts/power_ratio.py layout --def $(POWER_TOP)/prf_top.def --extracted $(POWER_SIGNOFF_TOP)/layout/final.def;) \
	  sha256sum $(POWER_TILE_SPEF) $(POWER_TOP_SPEF); } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# POWER
# A release can report with a script of its own that reads the same way.
POWER_REPORT_SCRIPT ?= scripts/power_report.tcl

$(POWER_OUT)/%.power.log: $(power_dumps)/%.vcd $(POWER_OUT)/parasitics.log $(POWER_REPORT_SCRIPT)
	POWER_LEF="$(call tile_flow_value,TECH_LEF) $(call tile_flow_value,SC_LEF) $(call tile_flow_value,ADDITIONAL_LEFS)" \
	  POWER_LIBERTY="$(power_libs_$(POWER_CORNER))" POWER_SDC=$(POWER_SDC) \
	  POWER_TILE_NETLIST=$(POWER_TILE)/prf_tile.v POWER_TOP_NETLIST=$(POWER_TOP)/prf_top.v \
	  POWER_TILES="$(POWER_TILES)" POWER_TILE_SPEF=$(POWER_TILE_SPEF) POWER_TOP_SPEF=$(POWER_TOP_SPEF) \
	  POWER_SCOPE=prf_tb/dut POWER_VCD=$< \
	  $(call layout_script,$(CURDIR)/$(POWER_REPORT_SCRIPT),$@.new)
	mv $@.new $@

# IR MAPS
# The supply is the typical corner's, at which sign-off measures power.
IR_LEVEL ?= prf_tile
IR_RUN ?= build/signoff/$(IR_LEVEL)

ir-maps:
	$(PYTHON) scripts/ir_map.py --run $(IR_RUN) --level $(IR_LEVEL) --out doc/images \
	  --liberty $(firstword $(call tile_flow_value,TC_NLDM_LIB_FILES))

# DELAY-ANNOTATED DUMPS
# Zero-delay dumps leave glitches out. With POWER_DELAYED=yes the three runs
# are simulated again with the delays of cells and wires at the report's
# corner, cut to the same window, and reported into their own folder.
# power-delay-trial runs the start of the workload test alone and records
# its wall time.
POWER_TRIAL_NS ?= 60
POWER_SDF := $(POWER_DELAYS)/$(POWER_CORNER)-$(POWER_PARASITICS).sdf
power_delay_bench = $(POWER_DELAYS)/cells.v $(POWER_NETLISTS) $(POWER_TB) tests/power_delays.sv

.PHONY: power-delay-trial

$(POWER_DELAYS)/cells.v: $(POWER)/stamps/dumps scripts/power_delay_cells.py
	mkdir -p $(@D)
	$(PYTHON) scripts/power_delay_cells.py --liberty $(power_libs_TT) --netlist $(POWER_NETLISTS) --out $@

$(POWER_SDF): $(POWER)/stamps/dumps $(POWER_OUT)/parasitics.log scripts/power_report.tcl scripts/power_ideal_clocks.py
	mkdir -p $(@D)
	POWER_LEF="$(call tile_flow_value,TECH_LEF) $(call tile_flow_value,SC_LEF) $(call tile_flow_value,ADDITIONAL_LEFS)" \
	  POWER_LIBERTY="$(power_libs_$(POWER_CORNER))" POWER_SDC=$(POWER_SDC) \
	  POWER_TILE_NETLIST=$(POWER_TILE)/prf_tile.v POWER_TOP_NETLIST=$(POWER_TOP)/prf_top.v \
	  POWER_TILES="$(POWER_TILES)" POWER_TILE_SPEF=$(POWER_TILE_SPEF) POWER_TOP_SPEF=$(POWER_TOP_SPEF) \
	  POWER_SDF=$@.raw $(call layout_script,$(CURDIR)/scripts/power_report.tcl,$(@:.sdf=.sdf.log))
# The testbench drives and samples the ports at fixed times after the edge
# at the clock port, which the clock tree's delay would move past. The clock
# network is therefore left ideal, and only data paths keep their delays.
	$(PYTHON) scripts/power_ideal_clocks.py --sdf $@.raw --out $@.new
	rm $@.raw
	mv $@.new $@

$(POWER_DELAYS)/$(POWER_CORNER)-$(POWER_PARASITICS)/%.vcd: $(POWER)/window.sv $(POWER_DELAYS)/cells.v $(POWER_SDF) tests/power_delays.sv
	mkdir -p $(@D)
	start=$$(date +%s); \
	  $(call simulate_tops,$(power_delay_bench) $<,prf_tb power_window power_delays,+test=$* +seed=$(POWER_SEED) $(power_period) +power_sdf=$(POWER_SDF) +power_vcd=$(@D)/$*.full.vcd,$(@D)/$*.sim.log); \
	  status=$$?; echo "wall $$(( $$(date +%s) - start )) s, exit $$status" > $(@D)/$*.time.log
	$(PYTHON) scripts/power_window.py cut --window-log $(POWER)/window.log --log $(@D)/$*.sim.log \
	  --vcd $(@D)/$*.full.vcd --out $@
	rm -f $(@D)/$*.full.vcd

power-delay-trial: $(POWER_DELAYS)/cells.v $(POWER_SDF)
	start=$$(date +%s); \
	  $(call simulate_tops,$(power_delay_bench),prf_tb power_delays,+test=workload +seed=$(POWER_SEED) $(power_period) +power_sdf=$(POWER_SDF) +power_stop_ns=$(POWER_TRIAL_NS),$(POWER_DELAYS)/trial.log); \
	  status=$$?; echo "wall $$(( $$(date +%s) - start )) s, exit $$status" >> $(POWER_DELAYS)/trial.log
	tail -5 $(POWER_DELAYS)/trial.log
	grep -qx 'TRIAL STOP at .*' $(POWER_DELAYS)/trial.log
