# HAND-OFF VIEWS
# The views of both levels are gathered in build/handoff with a manifest. The
# layouts and their views are only read here, never remade, and the gathering
# stops where a layout is older than its inputs.
HANDOFF := build/handoff
HANDOFF_COMMITTED := handoff
HANDOFF_LEVELS := prf_tile prf_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_TILE ?= build/prf_tile/final/prf_tile
HANDOFF_TOP ?= build/prf_top/final/prf_top
# Netlists and Liberty stay out of the repository with the GDS, DEF and SPEF:
# make handoff builds them, and the committed manifest pins their MD5.
HANDOFF_TEXT := $(foreach level,$(HANDOFF_LEVELS),$(level).lef $(level)_scan_chains.txt \
  $(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc)) prf_top_bumps.txt manifest.txt

.PHONY: handoff-views handoff-level handoff-current handoff-copy handoff-arcs

handoff-views:
	set -e; for level in $(HANDOFF_LEVELS); do $(MAKE) --no-print-directory handoff-level LEVEL=$$level; done
	$(PYTHON) scripts/handoff_manifest.py --folder $(HANDOFF) \
	  --level prf_tile:$$(cat $(HANDOFF)/prf_tile.commit) --level prf_top:$$(cat $(HANDOFF)/prf_top.commit) \
	  --out $(HANDOFF)/manifest.txt

# COMMITTED COPIES
# The text views are committed in handoff/, and sign-off holds them equal to
# the gathered ones.
handoff-copy: handoff-views
	mkdir -p $(HANDOFF_COMMITTED)
	for file in $(HANDOFF_TEXT); do cp $(HANDOFF)/$$file $(HANDOFF_COMMITTED)/$$file; done

# ONE LEVEL
HANDOFF_DB := $(RESULTS)/6_final.odb
HANDOFF_SPEF = $(HANDOFF)/$(DESIGN)_$(1).spef
handoff_bumps_prf_top := $(HANDOFF)/prf_top_bumps.txt

HANDOFF_CURRENT ?= handoff-current

handoff-level: $(HANDOFF_CURRENT) $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_SPEF,$(corner))) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc) $(handoff_bumps_$(LEVEL))
	cp $(FINAL).gds $(FINAL).def $(HANDOFF)/
	cp $(BUILD)/place/scan_chains.txt $(HANDOFF)/$(DESIGN)_scan_chains.txt
	$(call handoff_text,$(FINAL).v,$(HANDOFF)/$(DESIGN).v)
	$(call handoff_text,$(VIEWS).lef,$(HANDOFF)/$(DESIGN).lef)
	for corner in $(HANDOFF_CORNERS); do $(call handoff_text,$(VIEWS)_$$corner.lib,$(HANDOFF)/$(DESIGN)_$$corner.lib); done
	{ git log -1 --format=%h -- $(handoff_inputs_$(LEVEL)); \
	  git status --porcelain -- $(handoff_inputs_$(LEVEL)) | grep -q . && echo "+changes" || true; } | paste -sd '' > $(HANDOFF)/$(LEVEL).commit

# The first line of each view names the program that wrote it, and is
# dropped from the copies, which are otherwise as written.
handoff_text = sed '1{/generated-by:/d}' $(1) > $(2) || exit 1

# Files of the repository that each layout is built from, for the commit
# that the manifest names
handoff_inputs_prf_tile := $(rtl_prf_tile) constraints/prf_tile_func.sdc flow/prf_tile $(floorplan_script_prf_tile) \
  $(floorplan_inputs_prf_tile) $(place_inputs_prf_tile) $(cts_inputs_prf_tile) $(final_inputs_prf_tile) \
  flow/route_layers.tcl flow/write_views.tcl tools/synth.tcl tools/tools.mk
handoff_inputs_prf_top := $(sort $(handoff_inputs_prf_tile) $(rtl_prf_top) constraints/prf_top_func.sdc flow/prf_top \
  $(filter-out build/%,$(floorplan_inputs_prf_top)) $(place_inputs_prf_top) $(cts_inputs_prf_top) $(final_inputs_prf_top))

# CURRENT LAYOUT
# Each stamp is hashed again as its stage would hash it, and each product
# must be newer than its stamp. The views' SDC is compared by content, since
# a checkout leaves the sources newer than any build. The stamps' inputs are
# repeated from the stage rules above, so a change there must be made here
# too, or every gathering stops.
stamp_current = test "$$({ sha256sum $(2); printf '%s\n' $(3); } | sha256sum)" = "$$(cat $(STAMPS)/$(1))" \
  || { echo "$(LEVEL): the $(1) stage is older than its inputs, run make handoff"; exit 1; }
newer = test ! $(2) -nt $(1) || { echo "$(LEVEL): $(1) is older than $(2), run make handoff"; exit 1; }

handoff-current:
	$(call stamp_current,synth,$(RTL) $(SDC) tools/synth.tcl $(CONFIG),$(LEVEL) $(BLACKBOXES))
	$(call stamp_current,floorplan,$(NETLIST) $(SDC) $(FLOORPLAN_SCRIPT) $(floorplan_inputs_$(LEVEL)) <($(call config_before,PLACEMENT)))
	$(call stamp_current,place,$(STAMPS)/floorplan $(place_inputs_$(LEVEL)) <($(call config_section,PLACEMENT)))
	$(call stamp_current,cts,$(STAMPS)/place $(cts_inputs_$(LEVEL)) <($(call config_section,CLOCK TREE)))
	$(call stamp_current,route,$(STAMPS)/cts flow/route_layers.tcl <($(call config_section,ROUTING)))
	$(call stamp_current,final,$(STAMPS)/route $(final_inputs_$(LEVEL)))
	$(call newer,$(NETLIST),$(STAMPS)/synth)
	$(call newer,$(FLOORPLAN),$(STAMPS)/floorplan)
	$(call newer,$(PLACED),$(STAMPS)/place)
	$(call newer,$(CTS_DB),$(STAMPS)/cts)
	$(call newer,$(ROUTED_DB),$(STAMPS)/route)
	$(call newer,$(FINAL).def,$(STAMPS)/final)
	$(call newer,$(BUILD)/views/$(DESIGN).sdc,$(FINAL).def)
	cmp -s <(grep -v '^set_driving_cell' $(SDC)) $(BUILD)/views/$(DESIGN).sdc \
	  || { echo "$(LEVEL): the views were written from other constraints, run make handoff"; exit 1; }
	$(foreach corner,$(HANDOFF_CORNERS),$(call newer,$(VIEWS)_$(corner).lib,$(BUILD)/views/$(DESIGN).sdc);)
	$(call newer,$(VIEWS).lef,$(FINAL).def)
	mkdir -p $(HANDOFF)

# STAMPS OF THE GATHERED FILES
# A rebuilt layout can arrive with its files' old dates (a copy from another
# checkout keeps them), so what is made here from a layout follows the hash
# of what it reads, as the flow's own stages do.
HANDOFF_STAMPS := $(HANDOFF)/stamps

$(HANDOFF_STAMPS)/$(LEVEL)_spef: FORCE
	$(call stamp,$(HANDOFF_DB) scripts/handoff_spef.tcl,$(CORNER_LIBS_slow) $(CORNER_LIBS_typical) $(CORNER_LIBS_fast))

$(HANDOFF_STAMPS)/$(LEVEL)_sdc: $(call HANDOFF_SPEF,slow) FORCE
	$(call stamp,$(call HANDOFF_SPEF,slow) constraints/$(LEVEL)_func.sdc constraints/$(LEVEL)_shift.sdc scripts/handoff_sdc.tcl)

HANDOFF_FLOORPLAN ?= build/prf_top/floorplan/floorplan.mk
HANDOFF_CONFIG ?= signoff/prf_top.toml

$(HANDOFF_STAMPS)/prf_top_bumps: FORCE
	$(call stamp,$(HANDOFF_TOP).def $(HANDOFF_FLOORPLAN) $(HANDOFF_CONFIG) flow/bumps.py \
	  scripts/handoff_bumps.py)

# PARASITICS
# One extraction for each corner that sign-off times, each in a session with
# that corner's cells.
$(HANDOFF)/$(DESIGN)_%.spef: $(HANDOFF_STAMPS)/$(LEVEL)_spef
	mkdir -p $(@D)
	HANDOFF_LIBS="$(CORNER_LIBS_$*)" HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SET_RC=$(call flow_value,SET_RC_TCL) \
	  HANDOFF_RULES=$(call flow_value,RCX_RULES) HANDOFF_SPEF=$@.new \
	  $(call layout_script,$(CURDIR)/scripts/handoff_spef.tcl,$(HANDOFF)/$(LEVEL)_$*_spef.log)
	mv $@.new $@

# CONSTRAINTS
# Each mode's SDC as the timer reads it on the final layout at SS, so that
# the port delays name their reference registers and the file stands alone.
$(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF_STAMPS)/$(LEVEL)_sdc
	unset SCAN_EN_FREE; HANDOFF_LIBS="$(CORNER_LIBS_slow)" HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(call HANDOFF_SPEF,slow) \
	  HANDOFF_MODE_SDC=constraints/$(LEVEL)_$*.sdc HANDOFF_OUT=$@.new \
	  $(call layout_script,$(CURDIR)/scripts/handoff_sdc.tcl,$(HANDOFF)/$(LEVEL)_$*_sdc.log)
	sed '1{/generated-by:/d}' $@.new > $@
	rm $@.new

# BUMPS AND SUPPLY PINS
# The DEF is hashed by the stamp but is no prerequisite, since as one it
# would bring in the stages that make it.
$(HANDOFF)/prf_top_bumps.txt: $(HANDOFF_STAMPS)/prf_top_bumps
	$(PYTHON) scripts/handoff_bumps.py --def $(HANDOFF_TOP).def --floorplan $(HANDOFF_FLOORPLAN) \
	  --config $(HANDOFF_CONFIG) --out $@

# LIBERTY ARCS AGAINST FLAT TIMING
# Every signal port of each level is timed twice under the same conditions:
# flat, with the routed netlists and parasitics (every tile's under the
# top's), and through the gathered Liberty view in a harness, as a chip reads
# it. The slacks of each port, edge and check must agree, and no view may be
# more than ARCS_LIMIT optimistic. Each corner runs in a session of its own.
ARCS := build/handoff_arcs
ARCS_SLEW ?= 20
ARCS_LOAD ?= 4
ARCS_LIMIT ?= 1.0
ARCS_CORNERS := SS FF
arcs_view_SS := slow
arcs_view_FF := fast
arcs_libs_SS = $(call tile_flow_value,WC_NLDM_LIB_FILES)
arcs_libs_FF = $(call tile_flow_value,BC_NLDM_LIB_FILES)
arcs_lefs = $(call tile_flow_value,TECH_LEF) $(call tile_flow_value,SC_LEF) $(call tile_flow_value,ADDITIONAL_LEFS)
arcs_netlists_prf_tile := $(HANDOFF_TILE).v
arcs_netlists_prf_top := $(HANDOFF_TILE).v $(HANDOFF_TOP).v
arcs_spef_prf_tile := - $(HANDOFF_TILE).spef
arcs_spef_prf_top := $(foreach tile,0 1 2 3 4 5 6 7,u_tile_$(tile) $(HANDOFF_TILE).spef) - $(HANDOFF_TOP).spef
# The clock of each port, first match first, as the functional SDC sets them.
# scan_en is held by case analysis in that mode and has no arc.
arcs_clocks_prf_tile := clk {*}
arcs_clocks_prf_top := fab_clk {ahb_* fab_rst_n scan_in[36] scan_in[37] scan_out[36] scan_out[37]} clk {*}
# A level whose views are written with scan_en free (view_env_ in the
# Makefile) is timed flat with it free in the functional mode too, and its
# harness leaves it free, so that both sides see the same paths.
ARCS_FREE_LEVELS ?=
arcs_scan_env = $(if $(filter $(1),$(ARCS_FREE_LEVELS)),export SCAN_EN_FREE=1;,unset SCAN_EN_FREE;)
arcs_mode_env = $(if $(filter func,$(2)),$(call arcs_scan_env,$(1)),unset SCAN_EN_FREE;)
arcs_stamp_tag = $(if $(findstring export,$(1)),scan_en-free,scan_en-held)
ARCS_RUNS := $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(ARCS_CORNERS),$(ARCS)/$(level)_flat_$(corner).log $(ARCS)/$(level)_view_$(corner).log))

handoff-arcs: $(ARCS_RUNS)
	status=0; for level in $(HANDOFF_LEVELS); do \
	  $(PYTHON) scripts/handoff_ports.py --level $$level --limit $(ARCS_LIMIT) \
	    $(foreach corner,$(ARCS_CORNERS),--corner $(corner):$(ARCS)/$${level}_flat_$(corner).log:$(ARCS)/$${level}_view_$(corner).log) \
	    || status=1; \
	done; exit $$status

# The flat run reads the functional SDC without its driving cells, as the
# views were written; the harness reads only its clocks and derates.
ARCS_CONSTRAINTS ?= constraints/%_func.sdc

$(ARCS)/%_func.sdc: $(ARCS_CONSTRAINTS)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ARCS)/%_view.sdc: $(ARCS_CONSTRAINTS)
	mkdir -p $(@D)
	grep -E '^\s*(create_clock|set_timing_derate|set_propagated_clock)' $< | sed 's/^ *//' > $@

$(ARCS)/%_harness.v: $(ARCS)/stamps/%_harness
	$(PYTHON) scripts/handoff_harness.py --netlist $(lastword $(arcs_netlists_$*)) --module $* --out $@

.PRECIOUS: $(ARCS)/stamps/%_harness
$(ARCS)/stamps/%_harness: FORCE
	$(call stamp,$(lastword $(arcs_netlists_$*)) scripts/handoff_harness.py)

# $(call arcs_rules,level,corner)
define arcs_rules
$(ARCS)/stamps/$(1)_flat_$(2): $(ARCS)/$(1)_func.sdc FORCE
	$$(call stamp,$(ARCS)/$(1)_func.sdc $(arcs_netlists_$(1)) $(filter-out - u_tile_%,$(arcs_spef_$(1))) \
	  scripts/handoff_ports.tcl,$(ARCS_SLEW) $(ARCS_LOAD) $$(arcs_libs_$(2)) $(call arcs_stamp_tag,$(call arcs_scan_env,$(1))))

$(ARCS)/$(1)_flat_$(2).log: $(ARCS)/stamps/$(1)_flat_$(2) $(ARCS)/$(1)_func.sdc
	$(call arcs_scan_env,$(1)) ARCS_KIND=flat ARCS_LEF="$$(arcs_lefs)" ARCS_LIBERTY="$$(arcs_libs_$(2))" ARCS_NETLISTS="$(arcs_netlists_$(1))" \
	  ARCS_TOP=$(1) ARCS_SPEF="$(arcs_spef_$(1))" ARCS_SDC=$(ARCS)/$(1)_func.sdc ARCS_CLOCKS='$(arcs_clocks_$(1))' \
	  ARCS_SLEW=$(ARCS_SLEW) ARCS_LOAD=$(ARCS_LOAD) \
	  $$(call layout_script,$(CURDIR)/scripts/handoff_ports.tcl,$$@.new)
	mv $$@.new $$@

$(ARCS)/stamps/$(1)_view_$(2): $(ARCS)/$(1)_harness.v $(ARCS)/$(1)_view.sdc FORCE
	$$(call stamp,$(ARCS)/$(1)_view.sdc $(ARCS)/$(1)_harness.v $(HANDOFF)/$(1)_$(arcs_view_$(2)).lib \
	  scripts/handoff_ports.tcl,$(ARCS_SLEW) $(ARCS_LOAD) $$(arcs_libs_$(2)))

$(ARCS)/$(1)_view_$(2).log: $(ARCS)/stamps/$(1)_view_$(2) $(ARCS)/$(1)_view.sdc
	ARCS_KIND=view ARCS_LEF="" ARCS_LIBERTY="$$(arcs_libs_$(2)) $(HANDOFF)/$(1)_$(arcs_view_$(2)).lib" \
	  ARCS_NETLISTS=$(ARCS)/$(1)_harness.v ARCS_TOP=$(1)_harness ARCS_SPEF="" ARCS_SDC=$(ARCS)/$(1)_view.sdc \
	  ARCS_CLOCKS='$(arcs_clocks_$(1))' ARCS_SLEW=$(ARCS_SLEW) ARCS_LOAD=$(ARCS_LOAD) \
	  $$(call layout_script,$(CURDIR)/scripts/handoff_ports.tcl,$$@.new)
	mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(ARCS_CORNERS),$(eval $(call arcs_rules,$(level),$(corner)))))

# ARCS ACROSS SLEWS, LOADS AND MODES
# The same comparison in both modes, at every pair of three input slews and
# three output loads. These span what the routed top gives at the tile pins
# and a chip's drivers at the top's ports (make handoff-arcs-conditions), and
# each slew is set on the clock ports too. One session for each level, mode
# and corner times all nine pairs. The harness reads the mode's case
# analysis as well, though the views were written from the functional SDC.
ARCS_SPAN = $(ARCS)/span
ARCS_SLEWS ?= 5 20 65
ARCS_LOADS ?= 0.5 4 6
ARCS_MODES := func shift
ARCS_SHIFT_CONSTRAINTS ?= constraints/%_shift.sdc
arcs_constraints_func = $(ARCS_CONSTRAINTS)
arcs_constraints_shift = $(ARCS_SHIFT_CONSTRAINTS)
ARCS_SPAN_RUNS = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(ARCS_MODES),$(foreach corner,$(ARCS_CORNERS), \
  $(ARCS_SPAN)/$(level)_$(mode)_flat_$(corner).log $(ARCS_SPAN)/$(level)_$(mode)_view_$(corner).log)))

.PHONY: handoff-arcs-span handoff-arcs-conditions

handoff-arcs-span: $(ARCS_SPAN_RUNS)
	status=0; for level in $(HANDOFF_LEVELS); do for mode in $(ARCS_MODES); do \
	  $(PYTHON) scripts/handoff_span.py --level $$level --mode $$mode --limit $(ARCS_LIMIT) \
	    --slews "$(ARCS_SLEWS)" --loads "$(ARCS_LOADS)" \
	    $(foreach corner,$(ARCS_CORNERS),--corner $(corner):$(ARCS_SPAN)/$${level}_$${mode}_flat_$(corner).log:$(ARCS_SPAN)/$${level}_$${mode}_view_$(corner).log) \
	    || status=1; \
	done; done; exit $$status

# $(call arcs_span_sdc_rules,level,mode)
# The harness's SDC also follows the level's choice of scan_en, through a stamp.
define arcs_span_sdc_rules
$(ARCS_SPAN)/$(1)_$(2)_flat.sdc: $(subst %,$(1),$(arcs_constraints_$(2)))
	mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@

.PRECIOUS: $(ARCS_SPAN)/stamps/$(1)_$(2)_view_sdc
$(ARCS_SPAN)/stamps/$(1)_$(2)_view_sdc: FORCE
	$$(call stamp,$(subst %,$(1),$(arcs_constraints_$(2))),$(call arcs_stamp_tag,$(call arcs_mode_env,$(1),$(2))))

$(ARCS_SPAN)/$(1)_$(2)_view.sdc: $(subst %,$(1),$(arcs_constraints_$(2))) $(ARCS_SPAN)/stamps/$(1)_$(2)_view_sdc
	mkdir -p $$(@D)
	grep -E '^\s*(create_clock|set_timing_derate|set_propagated_clock|set_case_analysis)' $$< | sed 's/^ *//' \
	  $(if $(and $(filter func,$(2)),$(filter $(1),$(ARCS_FREE_LEVELS))),| { grep -v 'get_ports scan_en' || true; }) > $$@
endef

# $(call arcs_span_rules,level,mode,corner)
define arcs_span_rules
$(ARCS_SPAN)/stamps/$(1)_$(2)_flat_$(3): $(ARCS_SPAN)/$(1)_$(2)_flat.sdc FORCE
	$$(call stamp,$(ARCS_SPAN)/$(1)_$(2)_flat.sdc $(arcs_netlists_$(1)) $(filter-out - u_tile_%,$(arcs_spef_$(1))) \
	  scripts/handoff_ports.tcl,$(ARCS_SLEW) $(ARCS_SLEWS) / $(ARCS_LOADS) $$(arcs_libs_$(3)) $(call arcs_stamp_tag,$(call arcs_mode_env,$(1),$(2))))

$(ARCS_SPAN)/$(1)_$(2)_flat_$(3).log: $(ARCS_SPAN)/stamps/$(1)_$(2)_flat_$(3) $(ARCS_SPAN)/$(1)_$(2)_flat.sdc
	$(call arcs_mode_env,$(1),$(2)) ARCS_KIND=flat ARCS_LEF="$$(arcs_lefs)" ARCS_LIBERTY="$$(arcs_libs_$(3))" \
	  ARCS_NETLISTS="$(arcs_netlists_$(1))" ARCS_TOP=$(1) ARCS_SPEF="$(arcs_spef_$(1))" \
	  ARCS_SDC=$(ARCS_SPAN)/$(1)_$(2)_flat.sdc ARCS_CLOCKS='$(arcs_clocks_$(1))' ARCS_SLEW=$(ARCS_SLEW) \
	  ARCS_LOAD=$(ARCS_LOAD) ARCS_SLEWS="$(ARCS_SLEWS)" ARCS_LOADS="$(ARCS_LOADS)" \
	  $$(call layout_script,$(CURDIR)/scripts/handoff_ports.tcl,$$@.new)
	mv $$@.new $$@

$(ARCS_SPAN)/stamps/$(1)_$(2)_view_$(3): $(ARCS)/$(1)_harness.v $(ARCS_SPAN)/$(1)_$(2)_view.sdc FORCE
	$$(call stamp,$(ARCS_SPAN)/$(1)_$(2)_view.sdc $(ARCS)/$(1)_harness.v $(HANDOFF)/$(1)_$(arcs_view_$(3)).lib \
	  scripts/handoff_ports.tcl,$(ARCS_SLEW) $(ARCS_SLEWS) / $(ARCS_LOADS) $$(arcs_libs_$(3)))

$(ARCS_SPAN)/$(1)_$(2)_view_$(3).log: $(ARCS_SPAN)/stamps/$(1)_$(2)_view_$(3) $(ARCS_SPAN)/$(1)_$(2)_view.sdc
	ARCS_KIND=view ARCS_LEF="" ARCS_LIBERTY="$$(arcs_libs_$(3)) $(HANDOFF)/$(1)_$(arcs_view_$(3)).lib" \
	  ARCS_NETLISTS=$(ARCS)/$(1)_harness.v ARCS_TOP=$(1)_harness ARCS_SPEF="" \
	  ARCS_SDC=$(ARCS_SPAN)/$(1)_$(2)_view.sdc ARCS_CLOCKS='$(arcs_clocks_$(1))' ARCS_SLEW=$(ARCS_SLEW) \
	  ARCS_LOAD=$(ARCS_LOAD) ARCS_SLEWS="$(ARCS_SLEWS)" ARCS_LOADS="$(ARCS_LOADS)" \
	  $$(call layout_script,$(CURDIR)/scripts/handoff_ports.tcl,$$@.new)
	mv $$@.new $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(ARCS_MODES),$(eval $(call arcs_span_sdc_rules,$(level),$(mode))) \
  $(foreach corner,$(ARCS_CORNERS),$(eval $(call arcs_span_rules,$(level),$(mode),$(corner))))))

# PORT CONDITIONS OF THE ROUTED TOP
# The top's routed netlist and parasitics with the tile's view, under the
# top's functional SDC with its driving cells and loads: the slews at the
# tile pins, the loads on the tile outputs and the slews at the top's own
# input ports, from which ARCS_SLEWS and ARCS_LOADS are chosen.
handoff-arcs-conditions:
	mkdir -p $(ARCS_SPAN)
	$(foreach corner,$(ARCS_CORNERS),unset SCAN_EN_FREE; \
	  CONDITIONS_LIBERTY="$(arcs_libs_$(corner)) $(HANDOFF)/prf_tile_$(arcs_view_$(corner)).lib" \
	  CONDITIONS_NETLIST=$(HANDOFF_TOP).v CONDITIONS_TOP=prf_top CONDITIONS_BLOCK=prf_tile \
	  CONDITIONS_SDC=$(subst %,prf_top,$(ARCS_CONSTRAINTS)) CONDITIONS_SPEF=$(HANDOFF_TOP).spef \
	  $(call layout_script,$(CURDIR)/scripts/handoff_conditions.tcl,$(ARCS_SPAN)/conditions_$(corner).log) || exit 1;)
	$(PYTHON) scripts/handoff_conditions.py $(foreach corner,$(ARCS_CORNERS),--corner $(corner):$(ARCS_SPAN)/conditions_$(corner).log)
