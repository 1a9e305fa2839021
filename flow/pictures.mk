# PICTURES OF THE ROUTED TOP
PICTURES := build/pictures
TOP_RESULTS := build/prf_top/results/asap7/prf_top/base
top_flow_value = $(shell $(call run_flow,prf_top,print-$(1)) | sed -n 's/^$(1): //p')
TOP_LEFS = $(call top_flow_value,TECH_LEF) $(call top_flow_value,SC_LEF) $(call top_flow_value,ADDITIONAL_LEFS)
PICTURE_RESOLUTION ?= 0.05
# One layer of the congestion map, such as M7, or all when empty
CONGESTION_LAYER ?=

# The layouts are read, never remade here, so the pictures are drawn again on
# every call rather than made to depend on the layout files. The GUI waits at
# a script error instead of exiting, so every drawing has a time limit.
.PHONY: top-pictures picture-no-mesh picture-congestion drc-draws drc-windows eco-drc-windows

top-pictures: picture-no-mesh picture-congestion

# Routed top without the bump mesh
picture-no-mesh:
	mkdir -p $(PICTURES)
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=build/prf_top/final/prf_top.def PICTURE_PNG=$(PICTURES)/prf_top_no_mesh.png \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) PICTURE_HIDDEN_LAYERS="V7 M8 V8 M9 V9 Pad" QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -gui -no_init -no_splash -threads $(THREADS) flow/picture_no_mesh.tcl > $(PICTURES)/no_mesh.log 2>&1
	convert $(PICTURES)/prf_top_no_mesh.png -resize 800x800 doc/images/prf_top_no_mesh.png

# Congestion of the database that the router saved after its global route,
# which reaches OpenROAD as a DEF written by the router
picture-congestion:
	mkdir -p $(PICTURES)
	PICTURE_DB=$(TOP_RESULTS)/5_1_grt.odb PICTURE_DEF=$(PICTURES)/prf_top_grt.def \
	  $(call layout_script,$(CURDIR)/flow/picture_route_export.tcl,$(PICTURES)/route_export.log)
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(PICTURES)/prf_top_grt.def \
	  PICTURE_ROUTE_TCL=$(call top_flow_value,FASTROUTE_TCL) PICTURE_CSV=$(PICTURES)/prf_top_congestion.csv \
	  MIN_ROUTING_LAYER=$(call top_flow_value,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call top_flow_value,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call top_flow_value,MIN_CLK_ROUTING_LAYER) \
	  PICTURE_CONGESTION_LAYER="$(CONGESTION_LAYER)" PICTURE_PNG=$(PICTURES)/prf_top_congestion.png PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen \
	  timeout 600 openroad -gui -no_init -no_splash -threads $(THREADS) flow/picture_congestion.tcl > $(PICTURES)/congestion.log 2>&1
	convert $(PICTURES)/prf_top_congestion.png -resize 800x800 doc/images/prf_top_congestion.png

# DRC DRAWS
# Further draws of the sign-off DRC sample, one at a time, each in a folder of
# its own. A failed draw stops none of the others, but fails the target.
DRAW_LEVEL ?= prf_top
DRAW_SEEDS ?= 1
DRAWS := build/drc_draws

drc-draws:
	mkdir -p $(DRAWS)
	status=0; for seed in $(DRAW_SEEDS); do \
	  start=$$(date +%s); \
	  $(SIGNOFF) run signoff/$(DRAW_LEVEL).toml --only drc --seed $$seed --out $(DRAWS)/$(DRAW_LEVEL)_s$$seed \
	    -j $(THREADS) > $(DRAWS)/$(DRAW_LEVEL)_s$$seed.log 2>&1 || status=1; \
	  echo "wall time $$(( $$(date +%s) - start )) s" >> $(DRAWS)/$(DRAW_LEVEL)_s$$seed.log; \
	done; \
	$(PYTHON) flow/picture_drc_windows.py $(foreach seed,$(DRAW_SEEDS),$(DRAWS)/$(DRAW_LEVEL)_s$(seed)) || status=1; \
	exit $$status

# Windows of every draw of a level so far, with the sign-off run's own draw first
DRAW_FOLDERS ?= build/signoff/$(DRAW_LEVEL) $(patsubst %/report.json,%,$(wildcard $(DRAWS)/$(DRAW_LEVEL)_s*/report.json))

drc-windows:
	$(PYTHON) flow/picture_drc_windows.py $(DRAW_FOLDERS) --map \
	  $(if $(filter prf_top,$(DRAW_LEVEL)),--floorplan build/prf_top/floorplan/floorplan.mk --tile-lef build/prf_tile/views/prf_tile.lef)

# Windows of the top that hold a cell or wire changed by the ECO, against the
# draws of the ECO's layout. It fails while any of them is undrawn, or when a
# draw failed or read another layout.
ECO_DRC_GRID := 13x43
ECO_DRAW_FOLDERS ?= build/signoff/prf_top_eco $(patsubst %/report.json,%,$(wildcard $(DRAWS)/prf_top_eco_s*/report.json))

eco-drc-windows:
	$(PYTHON) flow/eco/changed_windows.py --frozen build/prf_top/final/prf_top.def --eco build/eco/final/prf_top.def \
	  --lef $(TOP_LEFS) --grid $(ECO_DRC_GRID) --out $(DRAWS)/prf_top_eco.changed \
	  --gds build/eco/final/prf_top.gds --drawn $(ECO_DRAW_FOLDERS)
