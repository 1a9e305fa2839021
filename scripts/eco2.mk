# RELEASE 1.5: ENGINEERING CHANGE 2 ON THE SPARE-CELL BASE
# The base (prf_tile_spare, prf_top_spare) is release 1.4's sources and
# constraints with spare cells added by the flow. The change is made on a
# copy of the base's sources under build/eco2/src: eco2/rtl.patch and
# eco2/model.patch on release 1.4's RTL and model, and eco2/bench.patch on
# release 1.4's bench (the locked bench, the locked patch of engineering
# change 1 and the one register-count line). Nothing outside build/ changes.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_TB := $(ECO2_SRC)/tb
ECO2_PATCHES := eco2/rtl.patch $(wildcard eco2/model.patch)
ECO2_BENCH_PATCH := $(wildcard eco2/bench.patch)
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(rtl_prf_top))
ECO2_NETLIST := $(ECO2)/synth/prf_top.v

.PHONY: eco2-src eco2-synth eco2-spec-check

# SOURCES
$(ECO2)/stamps/src: $(R96_SRC)/.patched FORCE
	$(call stamp,$(ECO2_PATCHES) $(ECO2_BENCH_PATCH) $(R96)/stamps/src,src)

$(ECO2_SRC)/.patched: $(ECO2)/stamps/src
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(R96_SRC)/rtl $(R96_SRC)/model $(R96_SRC)/tests $(R96_SRC)/tb $(ECO2_SRC)/
	for change in $(ECO2_PATCHES) $(ECO2_BENCH_PATCH); do patch -s -p1 -d $(ECO2_SRC) < $$change || exit 1; done
	touch $@

eco2-src: $(ECO2_SRC)/.patched

# The change's specification patch is the record of what the change made of
# the interface: it must take doc/interface.rst back to release 1.4's text.
eco2-spec-check:
	patch -s -R -p1 --dry-run < eco2/spec.patch

# SYNTHESIS
# The base's settings: release 1.4's constraints, libraries, dont-use list
# and tile black box, with the change's RTL.
$(ECO2)/stamps/synth: $(ECO2_SRC)/.patched FORCE
	$(call stamp,$(ECO2_RTL) constraints/prf_top_r96_func.sdc tools/synth.tcl flow/prf_top_spare/config.mk,prf_top prf_tile)

$(ECO2_NETLIST): $(ECO2)/stamps/synth
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,prf_top,$(ECO2_RTL),constraints/prf_top_r96_func.sdc,$(call flow_value,WC_NLDM_LIB_FILES),prf_tile,$(@D))

eco2-synth:
	$(MAKE) $(ECO2_NETLIST) LEVEL=prf_top_spare

# METAL-ONLY LAYOUT
# The base's final top database is edited by connections alone (the mapping
# in flow/eco2/change.tcl onto named spares), the touched nets are routed in
# a session of their own on M2 to M5 with every other net held as special
# wiring (engineering change 1's routing step), their wiring is spliced into
# the edited layout, and the flow's final report and GDS are made from it as
# a variant of the base's top.
ECO2_START := build/prf_top_spare/results/asap7/prf_top_spare/base
ECO2_BASE := build/prf_top_spare/final/prf_top
ECO2_LAYOUT := $(ECO2)/layout
ECO2_RESULTS := build/prf_top_spare/results/asap7/prf_top_spare/eco2
ECO2_FINAL_TOP := $(ECO2)/final/prf_top
ECO2_LEFS = $(LEFS)

.PHONY: eco2 eco2-layout eco2-views

eco2:
	$(MAKE) eco2-layout eco2-views LEVEL=prf_top_spare

$(ECO2)/stamps/edit: FORCE
	$(call stamp,flow/eco2/change.tcl flow/eco2/edit.tcl $(ECO2_START)/6_final.odb,)

$(ECO2_LAYOUT)/1_edit.def: $(ECO2)/stamps/edit
	mkdir -p $(@D)
	ECO_START_DB=$(ECO2_START)/6_final.odb ECO_MAPPING=flow/eco2/change.tcl \
	  ECO_ROUTED_NETS=$(ECO2_LAYOUT)/routed_nets.txt ECO_EDIT_DB=$(ECO2_LAYOUT)/1_edit.odb ECO_EDIT_DEF=$@ \
	  $(call layout_script,$(CURDIR)/flow/eco2/edit.tcl,$(ECO2_LAYOUT)/1_edit.log)

$(ECO2)/stamps/route: $(ECO2_LAYOUT)/1_edit.def FORCE
	$(call stamp,$(ECO2_LAYOUT)/1_edit.def flow/eco/route.tcl flow/route_layers.tcl,)

$(ECO2_LAYOUT)/2_route.def: $(ECO2)/stamps/route
	ECO_LEFS="$(ECO2_LEFS)" ECO_EDIT_DEF=$(ECO2_LAYOUT)/1_edit.def ECO_ROUTED_NETS=$(ECO2_LAYOUT)/routed_nets.txt \
	  ECO_REGION_MARGIN_UM=15 ECO_LAYER_ADJUSTMENTS=$(CURDIR)/flow/route_layers.tcl \
	  ECO_GUIDES=$(ECO2_LAYOUT)/2_route.guide ECO_ROUTE_DRC=$(ECO2_LAYOUT)/2_route_drc.rpt ECO_ROUTE_DEF=$@ \
	  $(call layout_script,$(CURDIR)/flow/eco/route.tcl,$(ECO2_LAYOUT)/2_route.log)

$(ECO2_LAYOUT)/3_spliced.def: $(ECO2_LAYOUT)/2_route.def flow/eco/splice_def.py
	$(PYTHON) flow/eco/splice_def.py --patched $(ECO2_LAYOUT)/1_edit.def --routed $< \
	  --nets $(ECO2_LAYOUT)/routed_nets.txt --markers $(ECO2_LAYOUT)/2_route_drc.rpt --out $@

# FINAL LAYOUT
# No filler changes, so the spliced layout is the variant's filled database.
$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_LAYOUT)/3_spliced.def flow/eco2/finish.tcl
	mkdir -p $(@D)
	ECO_LEFS="$(ECO2_LEFS)" ECO_SPLICED_DEF=$< ECO_FILL_DB=$@ \
	  $(call layout_script,$(CURDIR)/flow/eco2/finish.tcl,$(ECO2_LAYOUT)/4_finish.log)
	cp $(ECO2_START)/6_1_fill.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	cp $(ECO2_START)/6_final.sdc $(ECO2_RESULTS)/6_final.sdc

# The final GDS takes in the base tile's, so it is made again after that.
$(ECO2_FINAL_TOP).def: $(ECO2_RESULTS)/6_1_fill.odb build/prf_tile_spare/final/prf_tile.gds
	$(call run_flow,prf_top_spare,FLOW_VARIANT=eco2 do-6_report do-gds)
	mkdir -p $(@D)
	for kind in gds v spef sdc def; do cp $(ECO2_RESULTS)/6_final.$$kind $(ECO2_FINAL_TOP).$$kind; done
	$(PYTHON) scripts/gds_dates.py $(ECO2_FINAL_TOP).gds

eco2-layout: $(ECO2_FINAL_TOP).def

# VIEWS
# As for the base's top: the model written flat from the change's netlist
# and parasitics with those of the base's tiles, one corner a session, and
# the abstract from the change's database. The model is written with scan_en
# free, as the tile's is: 36 of the top's chains end on the tiles' spare
# flops, which take a clock in shift mode only, so with scan_en held low the
# model has no arc to their scan outputs and a chip's shift timing leaves
# them untimed.
ECO2_VIEWS_DIR := $(ECO2)/views
ECO2_TILE := build/prf_tile_spare/final/prf_tile
ECO2_FLAT_NETLISTS = $(CURDIR)/$(ECO2_TILE).v $(CURDIR)/$(ECO2_FINAL_TOP).v
ECO2_FLAT_SPEFS = $(foreach tile,0 1 2 3 4 5 6 7,u_tile_$(tile) $(CURDIR)/$(ECO2_TILE).spef) - $(CURDIR)/$(ECO2_FINAL_TOP).spef

eco2-views: $(ECO2_VIEWS_DIR)/prf_top.lef $(foreach corner,slow typical fast,$(ECO2_VIEWS_DIR)/prf_top_$(corner).lib)

$(ECO2_VIEWS_DIR)/prf_top.sdc: $(ECO2_FINAL_TOP).def constraints/prf_top_r96_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/prf_top_r96_func.sdc > $@

$(ECO2_VIEWS_DIR)/prf_top_%.lib: $(ECO2_VIEWS_DIR)/prf_top.sdc flow/prf_top/write_views.tcl
	SCAN_EN_FREE=1 VIEW_LEFS="$(LEFS)" VIEW_LIBS="$(filter-out $(call block_libs_prf_top,$*),$(CORNER_LIBS_$*))" \
	  VIEW_NETLISTS="$(ECO2_FLAT_NETLISTS)" VIEW_SPEFS="$(ECO2_FLAT_SPEFS)" \
	  VIEW_SDC=$< VIEW_LIBRARY=prf_top_$* VIEW_LIB=$@ \
	  $(call layout_script,$(CURDIR)/flow/prf_top/write_views.tcl,$(ECO2_VIEWS_DIR)/$*.log)

$(ECO2_VIEWS_DIR)/prf_top.lef: $(ECO2_VIEWS_DIR)/prf_top.sdc flow/write_views.tcl
	VIEW_LEFS="$(LEFS)" VIEW_LIBS="$(CORNER_LIBS_slow)" VIEW_DB=$(ECO2_RESULTS)/6_final.odb VIEW_SPEF=$(ECO2_FINAL_TOP).spef \
	  VIEW_SDC=$< VIEW_LIBRARY=prf_top_abstract VIEW_LIB=$(ECO2_VIEWS_DIR)/abstract.lib VIEW_LEF=$@ \
	  $(call layout_script,$(CURDIR)/flow/write_views.tcl,$(ECO2_VIEWS_DIR)/abstract.log)
