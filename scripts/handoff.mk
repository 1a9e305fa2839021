# HAND-OFF VIEWS
# The views of both levels are gathered in build/handoff with a manifest. The
# layouts and their views are only read here, never remade, and the gathering
# stops where a layout is older than its inputs.
HANDOFF := build/handoff
HANDOFF_COMMITTED := handoff
HANDOFF_LEVELS := prf_tile prf_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_TEXT := $(foreach level,$(HANDOFF_LEVELS),$(level).lef $(level).v $(level)_scan_chains.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc)) \
  prf_top_bumps.txt manifest.txt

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
HANDOFF_SPEF = $(HANDOFF)/$(LEVEL)_$(1).spef
handoff_bumps_prf_top := $(HANDOFF)/prf_top_bumps.txt

handoff-level: handoff-current $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_SPEF,$(corner))) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(LEVEL)_$(mode).sdc) $(handoff_bumps_$(LEVEL))
	cp $(FINAL).gds $(FINAL).def $(HANDOFF)/
	cp $(BUILD)/place/scan_chains.txt $(HANDOFF)/$(LEVEL)_scan_chains.txt
	$(call handoff_text,$(FINAL).v,$(HANDOFF)/$(LEVEL).v)
	$(call handoff_text,$(VIEWS).lef,$(HANDOFF)/$(LEVEL).lef)
	for corner in $(HANDOFF_CORNERS); do $(call handoff_text,$(VIEWS)_$$corner.lib,$(HANDOFF)/$(LEVEL)_$$corner.lib); done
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
	$(call newer,$(BUILD)/views/$(LEVEL).sdc,$(FINAL).def)
	cmp -s <(grep -v '^set_driving_cell' $(SDC)) $(BUILD)/views/$(LEVEL).sdc \
	  || { echo "$(LEVEL): the views were written from other constraints, run make handoff"; exit 1; }
	$(foreach corner,$(HANDOFF_CORNERS),$(call newer,$(VIEWS)_$(corner).lib,$(BUILD)/views/$(LEVEL).sdc);)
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

$(HANDOFF_STAMPS)/prf_top_bumps: FORCE
	$(call stamp,build/prf_top/final/prf_top.def build/prf_top/floorplan/floorplan.mk signoff/prf_top.toml flow/bumps.py \
	  scripts/handoff_bumps.py)

# PARASITICS
# One extraction for each corner that sign-off times, each in a session with
# that corner's cells.
$(HANDOFF)/$(LEVEL)_%.spef: $(HANDOFF_STAMPS)/$(LEVEL)_spef
	mkdir -p $(@D)
	HANDOFF_LIBS="$(CORNER_LIBS_$*)" HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SET_RC=$(call flow_value,SET_RC_TCL) \
	  HANDOFF_RULES=$(call flow_value,RCX_RULES) HANDOFF_SPEF=$@.new \
	  $(call layout_script,$(CURDIR)/scripts/handoff_spef.tcl,$(HANDOFF)/$(LEVEL)_$*_spef.log)
	mv $@.new $@

# CONSTRAINTS
# Each mode's SDC as the timer reads it on the final layout at SS, so that
# the port delays name their reference registers and the file stands alone.
$(HANDOFF)/$(LEVEL)_%.sdc: $(HANDOFF_STAMPS)/$(LEVEL)_sdc
	unset SCAN_EN_FREE; HANDOFF_LIBS="$(CORNER_LIBS_slow)" HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(call HANDOFF_SPEF,slow) \
	  HANDOFF_MODE_SDC=constraints/$(LEVEL)_$*.sdc HANDOFF_OUT=$@.new \
	  $(call layout_script,$(CURDIR)/scripts/handoff_sdc.tcl,$(HANDOFF)/$(LEVEL)_$*_sdc.log)
	sed '1{/generated-by:/d}' $@.new > $@
	rm $@.new

# BUMPS AND SUPPLY PINS
# The DEF is hashed by the stamp but is no prerequisite, since as one it
# would bring in the stages that make it.
$(HANDOFF)/prf_top_bumps.txt: $(HANDOFF_STAMPS)/prf_top_bumps
	$(PYTHON) scripts/handoff_bumps.py --def build/prf_top/final/prf_top.def --floorplan build/prf_top/floorplan/floorplan.mk \
	  --config signoff/prf_top.toml --out $@

# LIBERTY ARCS OF THE TOP
# A few ports of each group are timed flat, every tile's routed netlist and
# parasitics under the top's, and held against the arcs of the top's views.
ARCS := build/handoff_arcs
ARCS_SLEW ?= 20
ARCS_LOAD ?= 4
ARCS_SAMPLES := iss_rd_preg[0] clk iss_rd_preg[55] clk iss_dst_preg[5] clk iss_rd_valid[3] clk \
  res_data[0] clk res_data[600] clk res_data[1023] clk res_valid[0] clk res_tag[4] clk \
  opd_data[0] clk opd_data[600] clk opd_data[1023] clk opd_valid[5] clk opd_tag[2] clk \
  ahb_hsel fab_clk ahb_haddr[2] fab_clk ahb_hwdata[0] fab_clk ahb_hrdata[0] fab_clk ahb_hreadyout fab_clk
arcs_libs_SS = $(call tile_flow_value,WC_NLDM_LIB_FILES)
arcs_libs_FF = $(call tile_flow_value,BC_NLDM_LIB_FILES)

handoff-arcs: $(ARCS)/SS.log $(ARCS)/FF.log
	$(PYTHON) scripts/handoff_arcs.py --slew $(ARCS_SLEW) --load $(ARCS_LOAD) --sdc $(ARCS)/func.sdc \
	  --corner SS:$(HANDOFF)/prf_top_slow.lib:$(ARCS)/SS.log --corner FF:$(HANDOFF)/prf_top_fast.lib:$(ARCS)/FF.log

$(ARCS)/func.sdc: $(ARCS)/stamps/flat
	grep -v '^set_driving_cell' constraints/prf_top_func.sdc > $@

$(ARCS)/stamps/flat: FORCE
	$(call stamp,constraints/prf_top_func.sdc build/prf_tile/final/prf_tile.v build/prf_top/final/prf_top.v \
	  build/prf_tile/final/prf_tile.spef build/prf_top/final/prf_top.spef scripts/handoff_arcs.tcl,$(ARCS_SLEW) $(ARCS_LOAD) $(ARCS_SAMPLES))

$(ARCS)/%.log: $(ARCS)/func.sdc $(ARCS)/stamps/flat
	ARCS_LEF="$(call tile_flow_value,TECH_LEF) $(call tile_flow_value,SC_LEF) $(call tile_flow_value,ADDITIONAL_LEFS)" \
	  ARCS_LIBERTY="$(arcs_libs_$*)" ARCS_SDC=$< ARCS_SLEW=$(ARCS_SLEW) ARCS_LOAD=$(ARCS_LOAD) ARCS_SAMPLES='$(ARCS_SAMPLES)' \
	  ARCS_TILE_NETLIST=build/prf_tile/final/prf_tile.v ARCS_TOP_NETLIST=build/prf_top/final/prf_top.v \
	  ARCS_TILE_SPEF=build/prf_tile/final/prf_tile.spef ARCS_TOP_SPEF=build/prf_top/final/prf_top.spef ARCS_SCRATCH=$@.net \
	  $(call layout_script,$(CURDIR)/scripts/handoff_arcs.tcl,$@.new)
	mv $@.new $@
