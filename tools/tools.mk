# SYNTHESIS
GATESYN ?= gatesyn

# $(call synthesize,level,rtl files,sdc,liberty files,black boxes,output folder)
synthesize = DESIGN_NAME=$(1) SYNTH_RTL_FILES='$(2)' SYNTH_SDC=$(3) SYNTH_LIB_FILES='$(4)' \
	SYNTH_BLACKBOXES='$(5)' SYNTH_DIR=$(6) SYNTH_THREADS=$(THREADS) SIGNOFF_SDC_DIR=/opt/signoff \
	DONT_USE_CELLS='$(DONT_USE)' $(GATESYN) tools/synth.tcl > $(6)/synth.log 2>&1

# PLACE AND ROUTE
# The stock flow runs with the router in place of OpenROAD; it reads the
# netlist of synthesis and never starts Yosys.
LAYPNR ?= $(shell command -v laypnr)

# $(call run_flow,level,targets)
run_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/build/$(1)/synth/$(1).v SDC_FILE=$(CURDIR)/$(SDC) $(2)

# $(call layout_script,script,log) runs an OpenROAD Tcl script in the router
layout_script = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# SIMULATION
POPPY ?= poppy

# $(call unmatched_constraints,log) fails where reading the SDC found no object for a name
unmatched_constraints = ! grep -E 'STA-036[0-9]\].* not found|does nothing' $(1)

# EQUIVALENCE
EQCHECK ?= eqcheck

# $(call equivalence,level,rtl files,black boxes,placed netlist,liberty files,folder,clocks)
# The check holds scan_en at 0 and takes scan_out off both sides, since the
# chains exist only in the layout. With two clocks it can't judge the
# crossings, so its control rule is off and the sign-off's crossing check
# covers them. It runs in the real folder with its inputs one folder below,
# as the checker refuses links and inputs beside its job.
define equivalence
	rm -rf $(6) && mkdir -p $(6)/in
	$(GATESYN) ref --top $(1) $(foreach m,$(3),--blackbox $(m)) $(foreach l,$(5),--lib $(l)) \
	  --remove-port scan_out --findings $(6)/in/ref.findings -o $(6)/in/ref.v $(2) > $(6)/ref.log 2>&1
	$(PYTHON) scripts/strip_port.py --module $(1) --port scan_out $(4) $(6)/in/net.v
	cp -r $(BUILD)/synth/stages $(6)/in/stages
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(1)" "verilog_design2_top: $(1)" "liberty_files: [$(subst $(space),$(comma) ,$(strip $(5)))]" \
	  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: [$(subst $(space),$(comma) ,$(strip $(7)))]" \
	  $(if $(word 2,$(7)),"control_rule: off") "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" "budget_wall_s: 600" "threads: $(THREADS)" > $(6)/job.yaml
	cd "$$(realpath $(6))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1
endef

# $(call simulate,files,top,plusargs,log) runs the testbench in four states
simulate = $(POPPY) sim $(1) --top $(2) $(3) > $(4) 2>&1

# $(call simulate_threads,files,top,plusargs,log) runs as simulate, on at most $(THREADS) threads
simulate_threads = $(POPPY) sim --threads $(THREADS) $(1) --top $(2) $(3) > $(4) 2>&1

# $(call simulate_tops,files,tops,plusargs,log) runs as simulate_threads, with several top modules
simulate_tops = $(POPPY) sim --threads $(THREADS) $(1) $(foreach top,$(2),--top $(top)) $(3) > $(4) 2>&1
