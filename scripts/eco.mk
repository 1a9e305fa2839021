# ENGINEERING CHANGE 1
# The change is made on a copy of the sources under the build folder, so the
# frozen design still rebuilds release 1.0.1. The patches in eco/ apply in
# the order listed.
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch) $(wildcard eco/model.patch)
ECO_RTL = $(addprefix $(ECO_SRC)/,$(rtl_prf_top))
ECO_NETLIST := $(ECO)/synth/prf_top.v

.PHONY: eco-src eco-synth

# SOURCES
$(ECO)/stamps/src: FORCE
	$(call stamp,$(ECO_PATCHES) $(rtl_prf_top) tb/prf_tb.sv $(wildcard model/*.py),src)

$(ECO_SRC)/.patched: $(ECO)/stamps/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/models $(ECO_SRC)/tests/
	for change in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$change || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/.patched

# SYNTHESIS
# The frozen top's settings: its constraints, libraries, dont-use list and tile black box.
$(ECO)/stamps/synth: $(ECO_SRC)/.patched FORCE
	$(call stamp,$(ECO_RTL) $(SDC) tools/synth.tcl flow/prf_top/config.mk,prf_top prf_tile)

$(ECO_NETLIST): $(ECO)/stamps/synth
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,prf_top,$(ECO_RTL),$(SDC),$(call flow_value,WC_NLDM_LIB_FILES),prf_tile,$(@D))

eco-synth: $(ECO_NETLIST)

# CHANGE OF THE LOGIC
# The changed endpoints of the new netlist, the cells to add and the gates
# left dead, found against the frozen top's routed netlist. Nets wired on M6
# to M9 are never touched.
ECO_START := build/prf_top/results/asap7/prf_top/base
ECO_FROZEN := build/prf_top/final/prf_top
ECO_PATCH := $(ECO)/patch
ECO_LAYOUT := $(ECO)/layout
ECO_RESULTS := build/prf_top/results/asap7/prf_top/eco
ECO_FINAL_TOP := $(ECO)/final/prf_top
ECO_LEFS = $(LEFS)

.PHONY: eco eco-layout eco-views

eco:
	$(MAKE) eco-layout eco-views LEVEL=prf_top

$(ECO)/stamps/change: $(ECO_NETLIST) FORCE
	$(call stamp,$(ECO_NETLIST) $(ECO_FROZEN).v $(ECO_FROZEN).def flow/eco/logic_change.py,$(ECO_PATCH))

$(ECO_PATCH)/change.tcl: $(ECO)/stamps/change
	mkdir -p $(@D)
	$(PYTHON) flow/eco/logic_change.py --routed $(ECO_FROZEN).v --changed $(ECO_NETLIST) --def $(ECO_FROZEN).def \
	  --top prf_top --block prf_tile:build/prf_tile/final/prf_tile.v --liberty $(call flow_value,WC_NLDM_LIB_FILES) \
	  --tcl $@ --report $(ECO_PATCH)/change.rpt

# EDIT
# New cells beside the cells on their nets, dead gates removed, start cells locked.
$(ECO)/stamps/edit: $(ECO_PATCH)/change.tcl FORCE
	$(call stamp,$(ECO_PATCH)/change.tcl flow/eco/edit.tcl $(ECO_START)/6_final.odb,)

$(ECO_LAYOUT)/1_edit.def: $(ECO)/stamps/edit
	mkdir -p $(@D)
	ECO_START_DB=$(ECO_START)/6_final.odb ECO_CHANGE=$(ECO_PATCH)/change.tcl ECO_FILL_WINDOW_UM=2 \
	  ECO_ROUTED_NETS=$(ECO_LAYOUT)/routed_nets.txt ECO_EDIT_DB=$(ECO_LAYOUT)/1_edit.odb ECO_EDIT_DEF=$@ \
	  $(call layout_script,$(CURDIR)/flow/eco/edit.tcl,$(ECO_LAYOUT)/1_edit.log)

# ROUTING
# A session of its own, from the DEF, in which every other net is held as
# special wiring; the routed nets are then spliced into the edited layout.
$(ECO)/stamps/route: $(ECO_LAYOUT)/1_edit.def FORCE
	$(call stamp,$(ECO_LAYOUT)/1_edit.def flow/eco/route.tcl flow/route_layers.tcl,)

$(ECO_LAYOUT)/2_route.def: $(ECO)/stamps/route
	ECO_LEFS="$(ECO_LEFS)" ECO_EDIT_DEF=$(ECO_LAYOUT)/1_edit.def ECO_ROUTED_NETS=$(ECO_LAYOUT)/routed_nets.txt \
	  ECO_REGION_MARGIN_UM=15 ECO_LAYER_ADJUSTMENTS=$(CURDIR)/flow/route_layers.tcl \
	  ECO_GUIDES=$(ECO_LAYOUT)/2_route.guide ECO_ROUTE_DRC=$(ECO_LAYOUT)/2_route_drc.rpt ECO_ROUTE_DEF=$@ \
	  $(call layout_script,$(CURDIR)/flow/eco/route.tcl,$(ECO_LAYOUT)/2_route.log)

$(ECO_LAYOUT)/3_spliced.def: $(ECO_LAYOUT)/2_route.def flow/eco/splice_def.py
	$(PYTHON) flow/eco/splice_def.py --patched $(ECO_LAYOUT)/1_edit.def --routed $< \
	  --nets $(ECO_LAYOUT)/routed_nets.txt --markers $(ECO_LAYOUT)/2_route_drc.rpt --out $@

# FILL AND FINAL LAYOUT
# The filled database is the flow's 6_1_fill of a variant of its own, so the
# final report, the extraction and the GDS are the frozen top's.
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_LAYOUT)/3_spliced.def flow/eco/finish.tcl
	mkdir -p $(@D)
	ECO_LEFS="$(ECO_LEFS)" ECO_SPLICED_DEF=$< ECO_FILL_DB=$@ FILL_CELLS="$(call flow_value,FILL_CELLS)" \
	  $(call layout_script,$(CURDIR)/flow/eco/finish.tcl,$(ECO_LAYOUT)/4_fill.log)
	cp $(ECO_START)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

$(ECO_FINAL_TOP).def: $(ECO_RESULTS)/6_1_fill.odb
	$(call run_flow,prf_top,FLOW_VARIANT=eco do-6_report do-gds)
	mkdir -p $(@D)
	for kind in gds v spef sdc def; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL_TOP).$$kind; done
	$(PYTHON) scripts/gds_dates.py $(ECO_FINAL_TOP).gds

eco-layout: $(ECO_FINAL_TOP).def

# VIEWS
# As for the frozen top: the model written flat from the change's netlist and
# parasitics with those of release 1.0.1's tiles, one corner a session, and
# the abstract from the change's database.
ECO_VIEWS_DIR := $(ECO)/views
ECO_FLAT_NETLISTS = $(CURDIR)/build/prf_tile/final/prf_tile.v $(CURDIR)/$(ECO_FINAL_TOP).v
ECO_FLAT_SPEFS = $(foreach tile,0 1 2 3 4 5 6 7,u_tile_$(tile) $(CURDIR)/build/prf_tile/final/prf_tile.spef) - $(CURDIR)/$(ECO_FINAL_TOP).spef

eco-views: $(ECO_VIEWS_DIR)/prf_top.lef $(foreach corner,slow typical fast,$(ECO_VIEWS_DIR)/prf_top_$(corner).lib)

$(ECO_VIEWS_DIR)/prf_top.sdc: $(ECO_FINAL_TOP).def constraints/prf_top_func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' constraints/prf_top_func.sdc > $@

$(ECO_VIEWS_DIR)/prf_top_%.lib: $(ECO_VIEWS_DIR)/prf_top.sdc flow/prf_top/write_views.tcl
	VIEW_LEFS="$(LEFS)" VIEW_LIBS="$(filter-out $(call block_libs_prf_top,$*),$(CORNER_LIBS_$*))" \
	  VIEW_NETLISTS="$(ECO_FLAT_NETLISTS)" VIEW_SPEFS="$(ECO_FLAT_SPEFS)" \
	  VIEW_SDC=$< VIEW_LIBRARY=prf_top_$* VIEW_LIB=$@ \
	  $(call layout_script,$(CURDIR)/flow/prf_top/write_views.tcl,$(ECO_VIEWS_DIR)/$*.log)

$(ECO_VIEWS_DIR)/prf_top.lef: $(ECO_VIEWS_DIR)/prf_top.sdc flow/write_views.tcl
	VIEW_LEFS="$(LEFS)" VIEW_LIBS="$(CORNER_LIBS_slow)" VIEW_DB=$(ECO_RESULTS)/6_final.odb VIEW_SPEF=$(ECO_FINAL_TOP).spef \
	  VIEW_SDC=$< VIEW_LIBRARY=prf_top_abstract VIEW_LIB=$(ECO_VIEWS_DIR)/abstract.lib VIEW_LEF=$@ \
	  $(call layout_script,$(CURDIR)/flow/write_views.tcl,$(ECO_VIEWS_DIR)/abstract.log)

# PICTURES
# The control region before and after the change, with the removed cells and
# the new cells highlighted.
ECO_PICTURE_AREA := 10 402 52 424.7
eco_removed_cells = $$(sed -n '/^set eco_removed {/,/^}/p' $(ECO_PATCH)/change.tcl | grep -v '^set\|^}' | tr -d '{} ')
eco_new_cells = $$(sed -n '/^set eco_new_cells {/,/^}/p' $(ECO_PATCH)/change.tcl | grep -v '^set\|^}' | awk '{print $$1}' | tr -d '{')

eco-pictures:
	mkdir -p $(ECO)/pictures doc/images
	for stage in before after; do \
	  if [ $$stage = before ]; then def=$(ECO_FROZEN).def; cells="$(eco_removed_cells)"; else def=$(ECO_FINAL_TOP).def; cells="$(eco_new_cells)"; fi; \
	  PICTURE_LEFS="$(LEFS)" PICTURE_DEF=$$def PICTURE_CELLS="$$cells" PICTURE_AREA="$(ECO_PICTURE_AREA)" \
	    PICTURE_RESOLUTION=0.01 PICTURE_PNG=$(ECO)/pictures/control_$$stage.png QT_QPA_PLATFORM=offscreen \
	    timeout 600 openroad -gui -no_init -no_splash -threads $(THREADS) flow/eco/picture_region.tcl > $(ECO)/pictures/$$stage.log 2>&1 || exit 1; \
	  convert $(ECO)/pictures/control_$$stage.png -resize 800x800 doc/images/eco_control_$$stage.png; \
	done

# AHB PORT SLACK
# The worst setup and hold path from and to the AHB ports in flat timing,
# before and after the change, one corner a session.
ECO_PORTS := $(ECO)/ports
port_slack_top_before := build/prf_top/final/prf_top
port_slack_top_after := $(ECO_FINAL_TOP)

eco-port-slack: $(foreach stage,before after,$(foreach corner,SS FF,$(ECO_PORTS)/$(stage)_$(corner).log))
	grep -h '^PORTS' $^

$(ECO_PORTS)/%.log: scripts/port_slack.tcl
	mkdir -p $(@D)
	stage=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	if [ $$stage = before ]; then top=$(port_slack_top_before); else top=$(port_slack_top_after); fi; \
	FLAT_LEF="$(call tile_flow_value,TECH_LEF) $(call tile_flow_value,SC_LEF) $(call tile_flow_value,ADDITIONAL_LEFS)" \
	  FLAT_LIBERTY="$$([ $$corner = SS ] && echo '$(flat_libs_SS)' || echo '$(flat_libs_FF)')" \
	  FLAT_TILE_NETLIST=build/prf_tile/final/prf_tile.v FLAT_TOP_NETLIST=$$top.v \
	  FLAT_TILE_SPEF=build/prf_tile/final/prf_tile.spef FLAT_TOP_SPEF=$$top.spef FLAT_SDC=constraints/prf_top_func.sdc \
	  PORT_PATTERN='ahb_*' PORT_CORNER=$$corner $(call layout_script,$(CURDIR)/scripts/port_slack.tcl,$@.new)
	mv $@.new $@

# Layout picture of the changed top, for the README
$(ECO)/final/prf_top.png: $(ECO_FINAL_TOP).def flow/picture.tcl
	cd $(@D) && PICTURE_DEF=prf_top.def PICTURE_PNG=prf_top.png PICTURE_LEFS="$(LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $(CURDIR)/flow/picture.tcl > picture.log 2>&1
	convert $@ -resize 800x800 doc/images/prf_top_eco.png

eco-pictures: $(ECO)/final/prf_top.png
