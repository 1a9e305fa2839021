LEVEL ?= prf_tile
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
SDC ?= $(or $(sdc_$(LEVEL)),constraints/$(LEVEL)_func.sdc)
PYTHON ?= python3
comma := ,
space := $(subst x,,x x)

include tools/tools.mk

# LEVELS
# The module that a level builds, and the tile build that a top reads
DESIGN = $(or $(design_$(LEVEL)),$(LEVEL))
TILE_BUILD = build/$(patsubst prf_top%,prf_tile%,$(LEVEL))

rtl_prf_tile := rtl/prf_clock_gate.sv rtl/prf_tile_group.sv rtl/prf_tile.sv
rtl_prf_top := $(sort $(wildcard rtl/*.sv))
blackboxes_prf_tile :=
blackboxes_prf_top := prf_tile
clocks_prf_tile := clk
clocks_prf_top := clk fab_clk
floorplan_script_prf_tile := flow/floorplan.py
floorplan_script_prf_top := flow/prf_top/floorplan.py
floorplan_inputs_prf_tile := flow/pdn.tcl flow/scan_swap.tcl
place_inputs_prf_tile := flow/scan_stitch.tcl flow/export_place.tcl
cts_inputs_prf_tile := flow/clock_tree_setup.tcl flow/clock_tree_repair.tcl
final_inputs_prf_tile := scripts/gds_dates.py

# The top reads the tile's views, which a run can point elsewhere with TILE_VIEWS.
TILE_VIEWS ?= $(TILE_BUILD)/views
floorplan_inputs_prf_top := flow/bumps.py flow/prf_top/pins.tcl flow/prf_top/tiles.tcl flow/prf_top/control_region.tcl flow/prf_top/port_buffers.tcl flow/prf_top/pdn.tcl flow/scan_swap.tcl \
  $(TILE_VIEWS)/prf_tile.lef $(TILE_VIEWS)/prf_tile_slow.lib $(TILE_VIEWS)/prf_tile_fast.lib
place_inputs_prf_top := flow/prf_top/scan_stitch.tcl flow/prf_top/control_ports.tcl flow/prf_top/trunks.tcl tools/hooks/trunk_layers.tcl flow/prf_top/place_repair.tcl \
  flow/prf_top/report_place.tcl flow/export_place.tcl
cts_inputs_prf_top := flow/prf_top/cts_repair.tcl flow/prf_top/report_place.tcl
final_inputs_prf_top := flow/prf_top/final_rc.tcl scripts/gds_dates.py

# The 950 MHz grade builds each level again in a folder of its own, from
# its own settings and constraints; its design keeps the level's name.
design_prf_tile_950 := prf_tile
design_prf_top_950 := prf_top
rtl_prf_tile_950 := $(rtl_prf_tile)
rtl_prf_top_950 := $(addprefix build/eco/src/,$(rtl_prf_top))
blackboxes_prf_tile_950 :=
blackboxes_prf_top_950 := prf_tile
clocks_prf_tile_950 := clk
clocks_prf_top_950 := clk fab_clk
floorplan_script_prf_tile_950 := flow/floorplan.py
floorplan_script_prf_top_950 := flow/prf_top/floorplan.py
floorplan_inputs_prf_tile_950 = $(floorplan_inputs_prf_tile) $(wildcard flow/grade_950/*.tcl)
place_inputs_prf_tile_950 = $(place_inputs_prf_tile) $(wildcard flow/prf_tile_950/*.tcl) $(wildcard flow/grade_950/*.tcl)
cts_inputs_prf_tile_950 = $(cts_inputs_prf_tile) $(wildcard flow/prf_tile_950/*.tcl) $(wildcard flow/grade_950/*.tcl)
final_inputs_prf_tile_950 = $(final_inputs_prf_tile)
floorplan_inputs_prf_top_950 = $(floorplan_inputs_prf_top) $(wildcard flow/grade_950/*.tcl)
place_inputs_prf_top_950 = $(place_inputs_prf_top) $(wildcard flow/prf_top_950/*.tcl) $(wildcard flow/grade_950/*.tcl)
cts_inputs_prf_top_950 = $(cts_inputs_prf_top) $(wildcard flow/prf_top_950/*.tcl) $(wildcard flow/grade_950/*.tcl)
final_inputs_prf_top_950 = $(final_inputs_prf_top)
# The grade's last setup misses are taken by SLVT swaps on the routed database.
route_eco_prf_tile_950 = $(call run_flow,$(LEVEL),run RUN_SCRIPT=$(CURDIR)/flow/grade_950/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco)
route_eco_prf_top_950 = $(route_eco_prf_tile_950)

# The power recovery at 850 MHz (release 1.3) builds each level again in a
# folder of its own, with release 1.1's constraints and its own settings and
# hooks; its design keeps the level's name.
design_prf_tile_lp := prf_tile
design_prf_top_lp := prf_top
rtl_prf_tile_lp := $(rtl_prf_tile)
rtl_prf_top_lp := $(addprefix build/lp/src/,$(rtl_prf_top))
blackboxes_prf_tile_lp :=
blackboxes_prf_top_lp := prf_tile
clocks_prf_tile_lp := clk
clocks_prf_top_lp := clk fab_clk
floorplan_script_prf_tile_lp := flow/floorplan.py
floorplan_script_prf_top_lp := flow/prf_top/floorplan.py
floorplan_inputs_prf_tile_lp = $(floorplan_inputs_prf_tile)
place_inputs_prf_tile_lp = $(place_inputs_prf_tile)
cts_inputs_prf_tile_lp = $(cts_inputs_prf_tile) $(wildcard flow/prf_tile_lp/*.tcl)
final_inputs_prf_tile_lp = $(final_inputs_prf_tile)
floorplan_inputs_prf_top_lp = $(floorplan_inputs_prf_top)
place_inputs_prf_top_lp = $(place_inputs_prf_top) $(wildcard flow/prf_top_lp/*.tcl)
cts_inputs_prf_top_lp = $(cts_inputs_prf_top) $(wildcard flow/prf_top_lp/*.tcl)
final_inputs_prf_top_lp = $(final_inputs_prf_top)
route_eco_prf_tile_lp = $(if $(wildcard flow/prf_tile_lp/route_eco.tcl),$(call run_flow,$(LEVEL),run RUN_SCRIPT=$(CURDIR)/flow/prf_tile_lp/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco))
route_eco_prf_top_lp = $(if $(wildcard flow/prf_top_lp/route_eco.tcl),$(call run_flow,$(LEVEL),run RUN_SCRIPT=$(CURDIR)/flow/prf_top_lp/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco))

# The derivative at 96 registers (release 1.4) builds both levels from the
# sources that its patch makes of release 1.3's, with its own settings,
# hooks and constraints; its designs keep the levels' names.
design_prf_tile_r96 := prf_tile
design_prf_top_r96 := prf_top
rtl_prf_tile_r96 := $(addprefix build/r96/src/,$(rtl_prf_tile))
rtl_prf_top_r96 := $(addprefix build/r96/src/,$(rtl_prf_top))
blackboxes_prf_tile_r96 :=
blackboxes_prf_top_r96 := prf_tile
clocks_prf_tile_r96 := clk
clocks_prf_top_r96 := clk fab_clk
floorplan_script_prf_tile_r96 := flow/floorplan.py
floorplan_script_prf_top_r96 := flow/prf_top/floorplan.py
floorplan_inputs_prf_tile_r96 = $(floorplan_inputs_prf_tile)
place_inputs_prf_tile_r96 = $(place_inputs_prf_tile)
cts_inputs_prf_tile_r96 = $(cts_inputs_prf_tile) $(wildcard flow/prf_tile_r96/*.tcl)
final_inputs_prf_tile_r96 = $(final_inputs_prf_tile)
floorplan_inputs_prf_top_r96 = $(floorplan_inputs_prf_top)
place_inputs_prf_top_r96 = $(place_inputs_prf_top) $(wildcard flow/prf_top_r96/*.tcl)
cts_inputs_prf_top_r96 = $(cts_inputs_prf_top) $(wildcard flow/prf_top_r96/*.tcl)
final_inputs_prf_top_r96 = $(final_inputs_prf_top)
route_eco_prf_tile_r96 = $(call run_flow,$(LEVEL),run RUN_SCRIPT=$(CURDIR)/flow/prf_tile_r96/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco)

# The spare-cell base of release 1.5 builds both levels again from release
# 1.4's sources and constraints, with spare cells added by its own hooks;
# its designs keep the levels' names.
design_prf_tile_spare := prf_tile
design_prf_top_spare := prf_top
sdc_prf_tile_spare := constraints/prf_tile_r96_func.sdc
sdc_prf_top_spare := constraints/prf_top_r96_func.sdc
rtl_prf_tile_spare := $(rtl_prf_tile_r96)
rtl_prf_top_spare := $(rtl_prf_top_r96)
blackboxes_prf_tile_spare :=
blackboxes_prf_top_spare := prf_tile
clocks_prf_tile_spare := clk
clocks_prf_top_spare := clk fab_clk
floorplan_script_prf_tile_spare := flow/floorplan.py
floorplan_script_prf_top_spare := flow/prf_top/floorplan.py
floorplan_inputs_prf_tile_spare = $(floorplan_inputs_prf_tile)
place_inputs_prf_tile_spare = $(place_inputs_prf_tile) flow/spares.tcl flow/spare_chains.tcl $(wildcard flow/prf_tile_spare/*.tcl)
cts_inputs_prf_tile_spare = $(cts_inputs_prf_tile) flow/spares_keep.tcl flow/prf_tile_r96/row_gates.tcl $(wildcard flow/prf_tile_spare/*.tcl)
final_inputs_prf_tile_spare = $(final_inputs_prf_tile)
floorplan_inputs_prf_top_spare = $(floorplan_inputs_prf_top)
place_inputs_prf_top_spare = $(place_inputs_prf_top) flow/spares.tcl flow/spare_chains.tcl $(wildcard flow/prf_top_spare/*.tcl)
cts_inputs_prf_top_spare = $(cts_inputs_prf_top) flow/spares_keep.tcl $(wildcard flow/prf_top_spare/*.tcl)
final_inputs_prf_top_spare = $(final_inputs_prf_top)
route_eco_prf_tile_spare = $(call run_flow,$(LEVEL),run RUN_SCRIPT=$(CURDIR)/flow/prf_tile_r96/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco)
route_eco_prf_top_spare = $(call run_flow,$(LEVEL),run RUN_SCRIPT=$(CURDIR)/flow/prf_top_spare/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco)

RTL := $(rtl_$(LEVEL))
BLACKBOXES := $(blackboxes_$(LEVEL))
FLOORPLAN_SCRIPT := $(floorplan_script_$(LEVEL))
CONFIG := flow/$(LEVEL)/config.mk
BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/stamps
RESULTS := $(BUILD)/results/asap7/$(LEVEL)/base
REPORTS := $(BUILD)/reports/asap7/$(LEVEL)/base
NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN := $(RESULTS)/2_floorplan.odb
PLACED := $(BUILD)/place/$(DESIGN).def

# Values of the flow's configuration, read from the flow itself
flow_value = $(shell $(call run_flow,$(LEVEL),print-$(1)) | sed -n 's/^$(1): //p')
DONT_USE = $(call flow_value,DONT_USE_CELLS)

.PHONY: synth floorplan place ci-place equiv-place picture clean ci trace-check pictures check-top-chains handoff signoff signoff-releases eco-signoff grade-signoff lp-signoff r96-signoff r15-signoff FORCE
synth: $(NETLIST)
floorplan: $(FLOORPLAN)
place: $(PLACED)

# STAMPS
# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage is redone when the content of its inputs changes.
# The new hash goes to a file of the shell's own, since release 1.3 is
# signed off beside the other releases and both may stamp the same sources.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); printf '%s\n' $(2); } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F) inputs changed"; fi
endef

config_before = sed '/^\# $(1)$$/,$$d' $(CONFIG)
config_section = sed -n '/^\# $(1)$$/,/^\# [A-Z][A-Z ]*$$/p' $(CONFIG)

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl $(CONFIG),$(LEVEL) $(BLACKBOXES))

$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SDC) $(FLOORPLAN_SCRIPT) $(floorplan_inputs_$(LEVEL)) <($(call config_before,PLACEMENT)))

$(STAMPS)/place: $(FLOORPLAN) FORCE
	$(call stamp,$(STAMPS)/floorplan $(place_inputs_$(LEVEL)) <($(call config_section,PLACEMENT)))

SHELL := /bin/bash

# SYNTHESIS
$(NETLIST): $(STAMPS)/synth
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,$(DESIGN),$(RTL),$(SDC),$(call flow_value,WC_NLDM_LIB_FILES),$(BLACKBOXES),$(@D))
# The flow reads the netlist under the level's name.
	$(if $(filter-out $(DESIGN),$(LEVEL)),cp $@ $(@D)/$(LEVEL).v)

# FLOORPLAN
$(FLOORPLAN): $(STAMPS)/floorplan
	$(PYTHON) $(FLOORPLAN_SCRIPT) --netlist $(NETLIST) --out $(BUILD)/floorplan \
	  --lef $(call flow_value,SC_LEF) $(call flow_value,ADDITIONAL_LEFS)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(call run_flow,$(LEVEL),do-1_synth do-floorplan)
# The scan swap makes each flop again under its name, and the SDC that the
# floorplan writes after it drops the exceptions on those flops.
	cp $(SDC) $(RESULTS)/2_floorplan.sdc

# GLOBAL PLACEMENT
$(PLACED): $(STAMPS)/place
	$(call run_flow,$(LEVEL),do-place)
	$(call run_flow,$(LEVEL),run RUN_SCRIPT=$(CURDIR)/flow/export_place.tcl RUN_LOG_NAME_STEM=3_export)
	mkdir -p $(@D)
	cp $(RESULTS)/3_place.def $(@D)/$(DESIGN).def
	cp $(RESULTS)/3_place.v $(@D)/$(DESIGN).v
	cp $(REPORTS)/3_timing.rpt $(REPORTS)/scan_chains.txt $(@D)/

picture: $(BUILD)/place/$(DESIGN).png
$(BUILD)/place/$(DESIGN).png: $(PLACED) flow/picture.tcl
	cd $(BUILD)/place && PICTURE_DEF=$(DESIGN).def PICTURE_PNG=$(DESIGN).png \
	  PICTURE_LEFS="$(call flow_value,TECH_LEF) $(call flow_value,SC_LEF) $(call flow_value,ADDITIONAL_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $(CURDIR)/flow/picture.tcl > picture.log 2>&1

# CLOCK TREE
CTS_DB := $(RESULTS)/4_cts.odb
ROUTED_DB := $(RESULTS)/5_route.odb
FINAL := $(BUILD)/final/$(DESIGN)
VIEWS := $(BUILD)/views/$(DESIGN)
# The base's tile ends each chain on spare flops, which take a clock in shift
# mode only, so its model is written with scan_en free: with it held low the
# model has no arc to scan_out, and the top's scan outputs go untimed in
# both modes.
view_env_prf_tile_spare := SCAN_EN_FREE=1

# The top's views also need the tile's own model of the same corner.
block_libs_prf_top = $(CURDIR)/$(TILE_BUILD)/views/prf_tile_$(1).lib
block_libs_prf_top_950 = $(block_libs_prf_top)
block_libs_prf_top_lp = $(block_libs_prf_top)
block_libs_prf_top_r96 = $(block_libs_prf_top)
block_libs_prf_top_spare = $(block_libs_prf_top)
CORNER_LIBS_slow = $(call flow_value,WC_NLDM_LIB_FILES) $(call block_libs_$(LEVEL),slow)
CORNER_LIBS_typical = $(call flow_value,TC_NLDM_LIB_FILES) $(call block_libs_$(LEVEL),typical)
CORNER_LIBS_fast = $(call flow_value,BC_NLDM_LIB_FILES) $(call block_libs_$(LEVEL),fast)
LEFS = $(call flow_value,TECH_LEF) $(call flow_value,SC_LEF) $(call flow_value,ADDITIONAL_LEFS)

.PHONY: cts route final views congestion
cts: $(CTS_DB)
route: $(ROUTED_DB)
final: $(FINAL).def $(FINAL).png
views: $(VIEWS).lef $(VIEWS)_slow.lib $(VIEWS)_typical.lib $(VIEWS)_fast.lib

$(STAMPS)/cts: $(PLACED) FORCE
	$(call stamp,$(STAMPS)/place $(cts_inputs_$(LEVEL)) <($(call config_section,CLOCK TREE)))

$(STAMPS)/route: $(CTS_DB) FORCE
	$(call stamp,$(STAMPS)/cts flow/route_layers.tcl <($(call config_section,ROUTING)))

$(STAMPS)/final: $(ROUTED_DB) FORCE
	$(call stamp,$(STAMPS)/route $(final_inputs_$(LEVEL)))

$(CTS_DB): $(STAMPS)/cts
	$(call run_flow,$(LEVEL),do-cts)

# ROUTING
$(ROUTED_DB): $(STAMPS)/route
	$(call run_flow,$(LEVEL),do-route)
	$(route_eco_$(LEVEL))

# FINAL LAYOUT
$(FINAL).def: $(STAMPS)/final
	$(call run_flow,$(LEVEL),do-finish do-gds)
	mkdir -p $(@D)
	for kind in gds v spef sdc def; do cp $(RESULTS)/6_final.$$kind $(FINAL).$$kind; done
# The GDS carries the dates of its writing, which are set to zero so that a
# rebuild gives the same file.
	$(PYTHON) scripts/gds_dates.py $(FINAL).gds

$(FINAL).png: $(FINAL).def flow/picture.tcl
	cd $(@D) && PICTURE_DEF=$(DESIGN).def PICTURE_PNG=$(DESIGN).png PICTURE_LEFS="$(LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $(CURDIR)/flow/picture.tcl > picture.log 2>&1

# Congestion map of the placed layout, routed globally with the routing settings
congestion: $(BUILD)/place/$(DESIGN)_congestion.png
$(BUILD)/place/$(DESIGN)_congestion.png: $(PLACED) flow/congestion_picture.tcl flow/route_layers.tcl
	cd $(@D) && PICTURE_DEF=$(DESIGN).def PICTURE_PNG=$(@F) PICTURE_LEFS="$(LEFS)" \
	  PICTURE_ROUTE_TCL=$(CURDIR)/flow/route_layers.tcl QT_QPA_PLATFORM=offscreen \
	  PICTURE_LAYERS=$(call flow_value,MIN_ROUTING_LAYER)-$(call flow_value,MAX_ROUTING_LAYER) \
	  openroad -gui -no_init -no_splash -threads $(THREADS) $(CURDIR)/flow/congestion_picture.tcl > congestion.log 2>&1

# VIEWS
# Each corner is written in its own session, from the SDC without its driving cells.
$(BUILD)/views/$(DESIGN).sdc: $(FINAL).def $(SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $(SDC) > $@

# The tile's model and both abstracts come from the final database. The
# top's model is written flat, from the routed netlists and parasitics of the
# top and every tile (flow/prf_top/write_views.tcl), and its abstract in the
# slow corner's session of the database.
FLAT_NETLISTS := $(TILE_BUILD)/final/prf_tile.v $(FINAL).v
FLAT_SPEFS := $(foreach tile,0 1 2 3 4 5 6 7,u_tile_$(tile) $(CURDIR)/$(TILE_BUILD)/final/prf_tile.spef) - $(CURDIR)/$(FINAL).spef

$(VIEWS)_%.lib: $(BUILD)/views/$(DESIGN).sdc $(if $(filter prf_top,$(DESIGN)),$(TILE_BUILD)/final/prf_tile.v $(FINAL).def $(TILE_BUILD)/final/prf_tile.spef flow/prf_top/write_views.tcl)
ifeq ($(DESIGN),prf_top)
	VIEW_LEFS="$(LEFS)" VIEW_LIBS="$(filter-out $(call block_libs_prf_top,$*),$(CORNER_LIBS_$*))" \
	  VIEW_NETLISTS="$(addprefix $(CURDIR)/,$(FLAT_NETLISTS))" VIEW_SPEFS="$(FLAT_SPEFS)" \
	  VIEW_SDC=$< VIEW_LIBRARY=$(DESIGN)_$* VIEW_LIB=$@ \
	  $(call layout_script,$(CURDIR)/flow/prf_top/write_views.tcl,$(BUILD)/views/$*.log)
else
	VIEW_LEFS="$(LEFS)" VIEW_LIBS="$(CORNER_LIBS_$*)" VIEW_DB=$(RESULTS)/6_final.odb VIEW_SPEF=$(FINAL).spef \
	  VIEW_SDC=$< VIEW_LIBRARY=$(DESIGN)_$* VIEW_LIB=$@ VIEW_LEF=$(if $(filter slow,$*),$(VIEWS).lef) $(view_env_$(LEVEL)) \
	  $(call layout_script,$(CURDIR)/flow/write_views.tcl,$(BUILD)/views/$*.log)
endif

ifeq ($(DESIGN),prf_top)
# The abstract alone, from the database, with the slow corner's cells
$(VIEWS).lef: $(BUILD)/views/$(DESIGN).sdc
	VIEW_LEFS="$(LEFS)" VIEW_LIBS="$(CORNER_LIBS_slow)" VIEW_DB=$(RESULTS)/6_final.odb VIEW_SPEF=$(FINAL).spef \
	  VIEW_SDC=$< VIEW_LIBRARY=$(DESIGN)_abstract VIEW_LIB=$(BUILD)/views/abstract.lib VIEW_LEF=$@ \
	  $(call layout_script,$(CURDIR)/flow/write_views.tcl,$(BUILD)/views/abstract.log)
else
$(VIEWS).lef: $(VIEWS)_slow.lib
endif

# CI
ci-place: $(PLACED)
	$(call unmatched_constraints,$(BUILD)/logs/asap7/$(LEVEL)/base/1_synth.log)
	$(call run_flow,$(LEVEL),run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED) --floorplan $(BUILD)/floorplan/floorplan.json \
	  --config $(CONFIG) --chains $(BUILD)/place/scan_chains.txt --netlist $(NETLIST) \
	  --lef $(call flow_value,TECH_LEF) $(call flow_value,SC_LEF) $(call flow_value,ADDITIONAL_LEFS)
	$(MAKE) equiv-place LEVEL=$(LEVEL)

# EQUIVALENCE OF THE PLACED NETLIST
equiv-place:
	$(call equivalence,$(DESIGN),$(RTL),$(BLACKBOXES),$(BUILD)/place/$(DESIGN).v,$(call flow_value,WC_NLDM_LIB_FILES),$(BUILD)/equivalence,$(clocks_$(LEVEL)))

clean:
	rm -rf $(BUILD)

# MODEL CROSS-CHECK
# The testbench prints its port trace with +trace, and the reference model
# replays it. A run that fails in the simulator fails here too.
TRACE_RUNS := hazards core_reset random
BENCH_FILES := $(sort $(wildcard rtl/*.sv)) tests/models/ICGx1_ASAP7_75t_R.v tb/prf_tb.sv

trace-check:
	rm -rf build/trace && mkdir -p build/trace
	set -e; for run in $(TRACE_RUNS); do \
	  $(call simulate,$(BENCH_FILES),prf_tb,+test=$$run +seed=1 +trace,build/trace/$$run.log); \
	  tail -1 build/trace/$$run.log | grep -qx 'BENCH PASS'; \
	  $(PYTHON) model/check_trace.py build/trace/$$run.log; \
	done

# MEASUREMENTS
include scripts/measure.mk

# CI
# Runs on every landing. Every sign-off configuration gets lock, design and
# bench. Release 1.5, the shipping release, also gets mutants and coverage on
# the change's sources with the survivor's own run, the spare tile through
# global placement with its checks and equivalence proof, and early sign-off
# on that placement and on the synthesized base and changed tops. Release
# 1.0 keeps coverage, its tile's placement with the same checks, early
# sign-off of both levels, and the scan, reset, GATE_FORCE and mutant
# benches. Also run: the release inputs, the model's tests and cross-check,
# the specification patch and bench checks of both engineering changes, the
# grade's area bound and synthesis, and release 1.4's bench rule and
# synthesis.
SIGNOFF ?= signoff
CI := build/ci
CI_GROUPS := 1.0 1.1-1.4 1.5

.PHONY: ci-sources $(addprefix ci-,$(CI_GROUPS))

# The sources and the tile synthesis that several groups read are made
# first. The groups then run side by side, each writing folders of its own,
# and their logs are printed when all have ended.
ci:
	rm -rf $(CI) && mkdir -p $(CI)
	$(MAKE) ci-sources
	for group in $(CI_GROUPS); do \
	  { $(MAKE) ci-$$group > $(CI)/$$group.log 2>&1; echo $$? > $(CI)/$$group.status; } & \
	done; \
	wait; \
	status=0; for group in $(CI_GROUPS); do \
	  cat $(CI)/$$group.log; \
	  echo "CI group $$group: exit $$(cat $(CI)/$$group.status)"; \
	  test "$$(cat $(CI)/$$group.status)" = 0 || status=1; \
	done; \
	exit $$status

ci-sources:
	$(MAKE) release-inputs
	$(PYTHON) -m unittest discover -s model
	$(MAKE) trace-check
	$(MAKE) eco-src LEVEL=prf_top
	$(MAKE) lp-src
	$(MAKE) r96-src
	$(MAKE) eco2-src eco2-spec-check
	$(MAKE) synth LEVEL=prf_tile

ci-1.0:
	$(SIGNOFF) run signoff/prf_top.toml --only lock,design,bench,coverage --out $(CI)/prf_top
	$(SIGNOFF) run signoff/prf_tile.toml --only lock,design,bench --out $(CI)/prf_tile
	$(MAKE) ci-place LEVEL=prf_tile
	$(SIGNOFF) run signoff/prf_tile.toml --early build/prf_tile/place/prf_tile.def --out $(CI)/prf_tile.early
	$(MAKE) synth LEVEL=prf_top
	$(SIGNOFF) run signoff/prf_top.toml --early build/prf_top/synth/prf_top.v --out $(CI)/prf_top.early
	$(MAKE) scan-shift reset-sim gate-force mutant-runs

ci-1.1-1.4:
	$(SIGNOFF) run signoff/prf_top_eco.toml --only lock,design,bench --out $(CI)/prf_top_eco
	$(MAKE) eco-bench-checks eco-trace-check
	$(MAKE) synth LEVEL=prf_tile_950
	$(MAKE) grade-synth-check
	$(SIGNOFF) run signoff/prf_tile_950.toml --only lock,design,bench --out $(CI)/prf_tile_950
	$(SIGNOFF) run signoff/prf_top_950.toml --only lock,design,bench --out $(CI)/prf_top_950
	$(SIGNOFF) run signoff/prf_tile_lp.toml --only lock,design,bench --out $(CI)/prf_tile_lp
	$(SIGNOFF) run signoff/prf_top_lp.toml --only lock,design,bench --out $(CI)/prf_top_lp
	$(MAKE) r96-bench-check
	$(SIGNOFF) run signoff/prf_tile_r96.toml --only lock,design,bench --out $(CI)/prf_tile_r96
	$(SIGNOFF) run signoff/prf_top_r96.toml --only lock,design,bench --out $(CI)/prf_top_r96
	$(MAKE) synth LEVEL=prf_tile_r96
	$(MAKE) synth LEVEL=prf_top_r96

ci-1.5:
	$(SIGNOFF) run signoff/prf_tile_spare.toml --only lock,design,bench --out $(CI)/prf_tile_spare
	$(SIGNOFF) run signoff/prf_top_spare.toml --only lock,design,bench --out $(CI)/prf_top_spare
	$(SIGNOFF) run signoff/prf_top_eco2.toml --only lock,design,bench,mutants,coverage --out $(CI)/prf_top_eco2
	$(MAKE) eco2-bench-checks eco2-mutant-runs
	$(MAKE) ci-place LEVEL=prf_tile_spare
	$(SIGNOFF) run signoff/prf_tile_spare.toml --early build/prf_tile_spare/place/prf_tile.def --out $(CI)/prf_tile_spare.early
	$(MAKE) synth LEVEL=prf_top_spare
	$(SIGNOFF) run signoff/prf_top_spare.toml --early build/prf_top_spare/synth/prf_top.v --out $(CI)/prf_top_spare.early
	$(MAKE) eco2-synth
	$(SIGNOFF) run signoff/prf_top_eco2.toml --early build/eco2/synth/prf_top.v --out $(CI)/prf_top_eco2.early
include scripts/power.mk

# PICTURES FOR THE DOCUMENTS
# The committed pictures are the final layouts' pictures, scaled down.
pictures:
	mkdir -p doc/images
	for level in prf_tile prf_top; do convert build/$$level/final/$$level.png -resize 800x800 doc/images/$$level.png; done
	$(MAKE) top-pictures
include scripts/flat.mk
include flow/pictures.mk

# CHAINS OF THE TOP
CHAINS_NETLIST ?= build/prf_top/place/prf_top.v

check-top-chains:
	$(PYTHON) scripts/check_chains.py --chains build/prf_top/place/scan_chains.txt \
	  --group 32:35 --group 36:37 --netlist $(CHAINS_NETLIST)

# HAND-OFF
# GDS, netlist, SPEF, SDC, LEF and Liberty of both levels. The top is built
# on the tile's views.
handoff:
	$(MAKE) final views LEVEL=prf_tile
	$(MAKE) final views LEVEL=prf_top
	$(MAKE) handoff-views
include scripts/handoff.mk

# SIGN-OFF
# Rebuilds every level and its hand-off views, runs the project's own checks
# on the final layouts, and then the sign-off command on each level with the
# release bars, the tile first. It runs outside CI.
# The own checks come first, since the planted faults read their reports.
# Power at SS and FF reads the parasitics that sign-off extracts.
# Releases 1.0.1 to 1.2 run beside releases 1.3 and 1.4, as two makes with
# no job server (the stock flow's steps must run in the order given), the
# latter's output in build/lp-signoff.log and build/r96-signoff.log. Then
# three power tables run side by side, each with its output in a log of its
# own: release 1.1's nine reports against its committed table, and those of
# releases 1.3 and 1.4 at all three corners.
FINAL_TILE := build/prf_tile/final/prf_tile
FINAL_TOP := build/prf_top/final/prf_top

signoff:
	$(MAKE) eco-src LEVEL=prf_top
	$(MAKE) lp-src
	$(MAKE) r96-src
	status=0; rm -f build/later-failed.txt; \
	  { $(MAKE) lp-signoff > build/lp-signoff.log 2>&1 || echo lp-signoff >> build/later-failed.txt; \
	    $(MAKE) r96-signoff > build/r96-signoff.log 2>&1 || echo r96-signoff >> build/later-failed.txt; \
	    $(MAKE) r15-signoff > build/r15-signoff.log 2>&1 || echo r15-signoff >> build/later-failed.txt; } & later=$$!; \
	  $(MAKE) signoff-releases || status=1; wait $$later; \
	  tail -40 build/lp-signoff.log build/r96-signoff.log build/r15-signoff.log; \
	  if [ -s build/later-failed.txt ]; then echo "failed:" $$(cat build/later-failed.txt); status=1; fi; exit $$status
	status=0; tables='power-seeds-1.1-check lp-power-seeds r96-power-seeds spare-power-seeds eco2-power-seeds'; pids=(); \
	  for table in $$tables; do $(MAKE) $$table > build/$$table.log 2>&1 & pids+=($$!); done; \
	  index=0; for table in $$tables; do \
	    wait $${pids[$$index]} || { status=1; echo "$$table failed"; }; index=$$((index + 1)); tail -25 build/$$table.log; \
	  done; exit $$status

# Releases 1.0.1, 1.1 and 1.2, one after the other. Release 1.3 runs beside
# them, since it reads none of their builds.
signoff-releases:
	$(MAKE) handoff
	$(MAKE) handoff-arcs
	$(MAKE) flat-timing power-ratio reset-sim gate-force mutant-runs
	$(MAKE) check-top-chains CHAINS_NETLIST=$(FINAL_TOP).v
	$(MAKE) scan-shift SCAN_NETLIST=$(FINAL_TILE).v
	$(MAKE) scan-shift SCAN_LEVEL=prf_top SCAN_NETLIST=$(FINAL_TOP).v SCAN_TILE_NETLIST=$(FINAL_TILE).v
	$(MAKE) reset-sim-placed RESET_TILE_NETLIST=$(FINAL_TILE).v RESET_TOP_NETLIST=$(FINAL_TOP).v RESET_NAME="final prf_top"
	$(MAKE) measure-slvt SLVT_LAYOUTS="$(FINAL_TILE).def $(FINAL_TOP).def"
	$(MAKE) measure-gating GATING_TILE=$(FINAL_TILE).v GATING_TOP=$(FINAL_TOP).v
	$(SIGNOFF) run signoff/prf_tile.toml --release
	$(SIGNOFF) run signoff/prf_top.toml --release
	$(MAKE) power-ratio POWER_CORNER=SS
	$(MAKE) power-ratio POWER_CORNER=FF
	$(MAKE) eco-signoff
	$(MAKE) grade-signoff

# Engineering change 1 on the frozen top, then its views, its own checks and
# its sign-off with the release bars. Power at SS reads the parasitics that
# the ECO's sign-off extracts, so it comes last.
eco-signoff:
	$(MAKE) eco LEVEL=prf_top
	$(MAKE) eco-bench eco-bench-checks eco-trace-check
	$(MAKE) handoff-eco
	$(MAKE) handoff-eco-arcs
	$(MAKE) eco-checks ECO_OWN_CHECKS="$(filter-out eco-power,$(ECO_OWN_CHECKS))"
	$(SIGNOFF) run signoff/prf_top_eco.toml --release
	$(MAKE) eco-power

# The 950 MHz grade: both levels built again at 1.052 ns beside release 1.1,
# the synthesis checked against the tile's area bound, the views and own
# checks, and the sign-off of each level with the release bars. The power
# runs at SS and FF read the parasitics that its sign-off extracts, and the
# run at TT comes first because a planted fault reads it.
grade-signoff:
	$(MAKE) eco-src LEVEL=prf_top
	$(MAKE) synth LEVEL=prf_tile_950
	$(MAKE) grade-synth-check
	$(MAKE) final views LEVEL=prf_tile_950
	$(MAKE) final views LEVEL=prf_top_950
	$(MAKE) grade-power-ratio POWER_CORNER=TT
	$(MAKE) grade-own-checks
	$(SIGNOFF) run signoff/prf_tile_950.toml --release
	$(SIGNOFF) run signoff/prf_top_950.toml --release
	$(MAKE) grade-power-ratio POWER_CORNER=SS
	$(MAKE) grade-power-ratio POWER_CORNER=FF

# The power recovery at 850 MHz (release 1.3): both levels built again for
# power beside releases 1.1 and 1.2, with the top's power change applied to
# a copy of the engineering change's sources. Its power reports are held
# against release 1.1's committed table. Those at TT come before its
# sign-off, whose planted faults read them, and those at SS and FF after it
# (in the sign-off target), since they read the parasitics that it extracts.
lp-signoff:
	$(MAKE) eco-src LEVEL=prf_top
	$(MAKE) lp-src
	$(MAKE) final views LEVEL=prf_tile_lp
	$(MAKE) final views LEVEL=prf_top_lp
	$(MAKE) lp-power-seeds POWER_CORNER_LIST=TT
	$(MAKE) lp-own-checks
	$(SIGNOFF) run signoff/prf_tile_lp.toml --release
	$(SIGNOFF) run signoff/prf_top_lp.toml --release
# The derivative at 96 registers (release 1.4): both levels built from the
# sources that its patch makes, beside release 1.3 and after it. Its power
# reports at TT come before its sign-off, whose planted faults read them,
# and those at SS and FF last, since they read the parasitics that it
# extracts.
r96-signoff:
	$(MAKE) r96-src
	$(MAKE) r96-bench-check r96-trace-check
	$(MAKE) final views LEVEL=prf_tile_r96
	$(MAKE) final views LEVEL=prf_top_r96
	$(MAKE) r96-power-seeds POWER_CORNER_LIST=TT
	$(MAKE) r96-own-checks
	$(SIGNOFF) run signoff/prf_tile_r96.toml --release
	$(SIGNOFF) run signoff/prf_top_r96.toml --release
# Release 1.5: the spare-cell base, signed off and fixed, and then the
# metal-only change on it, with its own checks and the release bars.
r15-signoff:
	$(MAKE) r96-src eco2-src
	$(MAKE) r96-bench-check eco2-spec-check eco2-bench eco2-bench-checks eco2-trace-check
	$(MAKE) final views LEVEL=prf_tile_spare
	$(MAKE) final views LEVEL=prf_top_spare
	$(MAKE) spare-power-seeds POWER_CORNER_LIST=TT
	$(MAKE) spare-own-checks
	$(SIGNOFF) run signoff/prf_tile_spare.toml --release
	$(SIGNOFF) run signoff/prf_top_spare.toml --release
	$(MAKE) eco2 eco2-synth
	$(MAKE) eco2-power-seeds POWER_CORNER_LIST=TT
	$(MAKE) eco2-flat-timing eco2-reset-sim-final eco2-masks
	$(MAKE) r15-handoff
	$(MAKE) r15-handoff-arcs r15-handoff-arcs-span
	$(SIGNOFF) run signoff/prf_top_eco2.toml --release
# The sign-off's DRC sample misses three of the change's eleven windows, and
# seed 3 draws all of them.
	$(MAKE) drc-draws DRAW_LEVEL=prf_top_eco2 DRAW_SEEDS=3 DRAWS=build/eco2_checks/drc_draws
	$(MAKE) eco2-drc-windows

include scripts/gate_force.mk
include scripts/mutant_runs.mk
include scripts/eco.mk
include scripts/eco_bench.mk
include scripts/eco_checks.mk
include scripts/grade_guard.mk
include scripts/grade_checks.mk
include scripts/power_seeds.mk
include scripts/lp_checks.mk
include scripts/r96.mk
include scripts/eco2.mk
include scripts/eco2_bench.mk
include scripts/spare.mk
include scripts/eco2_checks.mk
