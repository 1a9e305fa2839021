# CHECKS OF ENGINEERING CHANGE 2 AND HAND-OFF OF RELEASE 1.5
# The change's top with the base's tiles. ECO2_TOP can name another top of
# the same structure, such as the base's, and ECO2_OUT another folder.
ECO2_OUT ?= build/eco2_checks
ECO2_TOP ?= $(ECO2_FINAL_TOP)
ECO2_TOP_FOLDER = $(patsubst %/,%,$(dir $(ECO2_TOP)))
ECO2_BASE_TOP := $(SPARE_TOP_FINAL)
ECO2_SIGNOFF ?= build/signoff/prf_top_eco2
eco2_top_flow_value = $(shell $(call run_flow,prf_top_spare,print-$(1)) | sed -n 's/^$(1): //p')
ECO2_TOP_LEFS = $(call eco2_top_flow_value,TECH_LEF) $(call eco2_top_flow_value,SC_LEF) $(call eco2_top_flow_value,ADDITIONAL_LEFS)
ECO2_USED_SPARES = $(shell sed -n 's/^ *{\(spare_[a-z0-9_]*\) .*/\1/p' flow/eco2/change.tcl | sort -u)

ECO2_OWN_CHECKS := eco2-flat-timing eco2-reset-sim-final eco2-drc-windows eco2-masks

.PHONY: eco2-own-checks $(ECO2_OWN_CHECKS) eco2-drc-screen eco2-power-layouts eco2-power-seeds eco2-power-table \
  eco2-ir-maps eco2-pictures eco2-current r15-handoff r15-handoff-copy

# Every check runs even after one has failed, and the failed ones are named
# at the end.
eco2-own-checks:
	+failed=''; for check in $(ECO2_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	test -z "$$failed" || { echo "Change checks failed:$$failed"; exit 1; }; \
	echo "Change checks passed: $(ECO2_OWN_CHECKS)"

# FLAT TIMING
# Release 1.4's floors: setup +31 ps at SS, hold +5 ps
eco2-flat-timing:
	$(MAKE) flat-timing FLAT=$(ECO2_OUT)/flat FLAT_TILE=$(SPARE_TILE_FINAL) FLAT_TOP=$(ECO2_TOP) \
	  FLAT_SDC=constraints/prf_top_r96_func.sdc TILE_FLOW=$(SPARE_FLOW) \
	  FLAT_FLOORS="--setup-floor-ps 31 --hold-floor-ps 5"

# FOUR-STATE RESET
# The change's own reset bench, which reads ID version 3
eco2-reset-sim-final: $(ECO2_SRC)/.patched
	+$(MAKE) --no-print-directory reset-sim-placed RESET_TILE_NETLIST=$(SPARE_TILE_FINAL).v \
	  RESET_TOP_NETLIST=$(ECO2_TOP).v RESET_BENCH=$(ECO2_TB)/reset_tb.sv \
	  RESET_NAME="final prf_top of engineering change 2" MEASURE=$(ECO2_OUT)/measure TILE_FLOW=$(SPARE_FLOW) \
	  MODEL_NETLISTS="$(SPARE_TILE_FINAL).v $(ECO2_TOP).v" \
	  CELL_MODEL_OPTIONS="--gate-model tests/models/ICGx1_ASAP7_75t_R.v"

# DRC WINDOWS
# The windows of the sign-off's DRC grid that hold a cell or wire that
# differs between the base's DEF and the change's, against every draw of the
# change's layout: its sign-off run first, then further draws. It fails when
# no window changed, a draw read another layout or failed, or a changed
# window is undrawn.
ECO2_DRC_GRID := 13x41
ECO2_DRAWS := $(ECO2_OUT)/drc_draws
ECO2_DRC_RUNS ?= $(ECO2_SIGNOFF) $(patsubst %/report.json,%,$(wildcard $(ECO2_DRAWS)/prf_top_eco2_s*/report.json))
ECO2_CHANGED_WINDOWS := $(ECO2_OUT)/drc/changed_windows.txt

eco2-drc-windows:
	mkdir -p $(ECO2_OUT)/drc
	rm -f $(ECO2_CHANGED_WINDOWS)
	status=0; \
	$(PYTHON) flow/eco/changed_windows.py --frozen $(ECO2_BASE_TOP).def --eco $(ECO2_TOP).def --lef $(ECO2_TOP_LEFS) \
	  --grid $(ECO2_DRC_GRID) --out $(ECO2_CHANGED_WINDOWS) --gds $(ECO2_TOP).gds --drawn $(ECO2_DRC_RUNS) || status=1; \
	test -s $(ECO2_CHANGED_WINDOWS) || { echo "FAIL DRC windows: no list of changed windows"; exit 1; }; \
	test -n "$$(tr -d ' \n' < $(ECO2_CHANGED_WINDOWS))" || { echo "FAIL DRC windows: no window holds a change"; status=1; }; \
	exit $$status

# Seeds of the DRC sample screened on the change's layout, one start at a
# time: each start is stopped once the windows are clipped, and the seeds
# whose draw holds every changed window are named. make drc-draws
# DRAW_LEVEL=prf_top_eco2 DRAWS=$(ECO2_DRAWS) then draws the chosen ones in
# full, where eco2-drc-windows counts them.
ECO2_SCREEN_SEEDS ?= 0 1 2 3 4 5 6 7 8 9
ECO2_SCREEN := $(ECO2_OUT)/drc_screen

eco2-drc-screen:
	test -s $(ECO2_CHANGED_WINDOWS) || { echo "FAIL DRC screen: run make eco2-drc-windows first"; exit 1; }
	$(PYTHON) flow/drc_screen.py --config signoff/prf_top_eco2.toml --out $(ECO2_SCREEN) --parallel 1 \
	  --threads $(THREADS) --seeds $(ECO2_SCREEN_SEEDS) --done $(ECO2_SIGNOFF)
	covering=''; for seed in $(ECO2_SCREEN_SEEDS); do \
	  missing=''; for window in $$(cat $(ECO2_CHANGED_WINDOWS)); do \
	    grep -qw $$window $(ECO2_SCREEN)/prf_top_eco2_s$$seed.windows || missing="$$missing $$window"; \
	  done; \
	  echo "seed $$seed: $$(wc -w < $(ECO2_SCREEN)/prf_top_eco2_s$$seed.windows) windows, changed windows undrawn:$${missing:- none}"; \
	  test -n "$$missing" || covering="$$covering $$seed"; \
	done; \
	echo "seeds that draw every changed window:$${covering:- none}"; test -n "$$covering"

# MASKS
# Each layer of the base's and the change's GDS, compared in KLayout. No
# cell may differ, and the masks of the frozen layers must not.
ECO2_FROZEN_MASKS := M6 M7 M8 M9 V5 V6 V7 V8
ECO2_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

eco2-masks:
	mkdir -p $(ECO2_OUT)
	$(ECO2_KLAYOUT_PYTHON) scripts/gds_layers.py --before $(ECO2_BASE_TOP).gds --after $(ECO2_TOP).gds \
	  --frozen $(ECO2_FROZEN_MASKS) --changed --out $(ECO2_OUT)/masks.txt

# POWER AT THREE SEEDS AND THREE CORNERS
# As for the base: the change's top with the base's tiles, the parasitics of
# the change's sign-off at SS and FF, and the change's own bench. Each
# report holds idle at most 15% and half load at most 58% of full load. The
# spares' own power is read as for the base, the spares that the change
# wires among them, and full load less the spares must stay within 1% of
# release 1.4's reference.
ECO2_POWER_GOALS := --half-goal-pct 58
ECO2_POWER_SEEDS := $(POWER_SEEDS_OUT)/release-1.5-change
power_release_1_5_change = POWER_TILE=$(SPARE_TILE)/final POWER_TOP=$(ECO2_TOP_FOLDER) \
  POWER_SIGNOFF_TILE=$(SPARE_SIGNOFF_TILE) POWER_SIGNOFF_TOP=$(ECO2_SIGNOFF) POWER_TB=$(ECO2_TB)/prf_tb.sv \
  POWER_SDC=constraints/prf_top_r96_func.sdc TILE_FLOW=$(SPARE_FLOW) POWER_REPORT_SCRIPT=scripts/spare_power_report.tcl \
  CELL_MODEL_OPTIONS="--gate-model tests/models/ICGx1_ASAP7_75t_R.v"

define eco2_power_tables
	status=0; \
	$(PYTHON) scripts/power_seeds.py --release release-1.5-change --folder $(ECO2_POWER_SEEDS) \
	  --corners $(POWER_CORNER_LIST) > $(ECO2_POWER_SEEDS)/table.txt || status=1; \
	cat $(ECO2_POWER_SEEDS)/table.txt; \
	$(PYTHON) scripts/spare_power.py --release release-1.5-change --folder $(ECO2_POWER_SEEDS) \
	  --tile-netlist $(SPARE_TILE_FINAL).v --top-netlist $(ECO2_TOP).v --reference-table $(R96_POWER_REFERENCE) \
	  --corners $(POWER_CORNER_LIST) --details $(ECO2_POWER_SEEDS)/spares > $(ECO2_POWER_SEEDS)/spares.txt || status=1; \
	cat $(ECO2_POWER_SEEDS)/spares.txt; \
	exit $$status
endef

eco2-power-layouts:
	for file in $(foreach kind,v def spef,$(SPARE_TILE_FINAL).$(kind) $(ECO2_TOP).$(kind)); do \
	  test -s $$file || { echo "FAIL power seeds: $$file is missing"; exit 1; }; \
	done

eco2-power-seeds: $(ECO2_SRC)/.patched eco2-power-layouts
	$(call power_seed_runs,release-1.5-change,$(power_release_1_5_change),POWER_GOALS="$(ECO2_POWER_GOALS)")
	$(eco2_power_tables)

# The reports again from the power logs as they stand, and both tables
eco2-power-table:
	set -e; for seed in $(POWER_SEED_LIST); do for corner in $(POWER_CORNER_LIST); do \
	  $(MAKE) --no-print-directory power-report $(power_release_1_5_change) POWER=$(ECO2_POWER_SEEDS)/seed$$seed \
	    POWER_SEED=$$seed POWER_CORNER=$$corner POWER_GOALS="$(ECO2_POWER_GOALS)" > $(ECO2_POWER_SEEDS)/seed$$seed-$$corner.log 2>&1 \
	    || echo "report exit $$?" >> $(ECO2_POWER_SEEDS)/seed$$seed-$$corner.log; \
	done; done
	$(eco2_power_tables)

# IR maps of the change's top from its sign-off run at full load
eco2-ir-maps:
	$(MAKE) ir-maps IR_LEVEL=prf_top_eco2 IR_RUN=$(ECO2_SIGNOFF) TILE_FLOW=$(SPARE_FLOW)

# PICTURES
# The routed tops of the base and of the change, and the west end of the
# control region before and after the change, where its spares, the AHB
# slave's decodes and the read data port buffers lie, with the spares that
# the change wires highlighted.
ECO2_PICTURES := $(ECO2_OUT)/pictures
ECO2_PICTURE_AREA := 0 374 48 403.92

eco2-pictures:
	mkdir -p $(ECO2_PICTURES) doc/images
	test -s $(SPARE_TOP_FINAL).png || { echo "FAIL pictures: $(SPARE_TOP_FINAL).png is missing"; exit 1; }
	convert $(SPARE_TOP_FINAL).png -resize 800x800 doc/images/prf_top_spare.png
	cd $(ECO2_PICTURES) && PICTURE_DEF=$(CURDIR)/$(ECO2_TOP).def PICTURE_PNG=prf_top_eco2.png PICTURE_LEFS="$(ECO2_TOP_LEFS)" \
	  QT_QPA_PLATFORM=offscreen timeout 600 openroad -exit -no_init -no_splash $(CURDIR)/flow/picture.tcl > picture.log 2>&1
	convert $(ECO2_PICTURES)/prf_top_eco2.png -resize 800x800 doc/images/prf_top_eco2.png
	for stage in before after; do \
	  if [ $$stage = before ]; then def=$(ECO2_BASE_TOP).def; else def=$(ECO2_TOP).def; fi; \
	  PICTURE_LEFS="$(ECO2_TOP_LEFS)" PICTURE_DEF=$$def PICTURE_CELLS="$(ECO2_USED_SPARES)" PICTURE_AREA="$(ECO2_PICTURE_AREA)" \
	    PICTURE_RESOLUTION=0.01 PICTURE_PNG=$(ECO2_PICTURES)/region_$$stage.png QT_QPA_PLATFORM=offscreen \
	    timeout 600 openroad -gui -no_init -no_splash -threads $(THREADS) flow/eco/picture_region.tcl > $(ECO2_PICTURES)/$$stage.log 2>&1 || exit 1; \
	  grep -qx 'highlighted $(words $(ECO2_USED_SPARES)) cells' $(ECO2_PICTURES)/$$stage.log \
	    || { echo "FAIL pictures: $$stage does not show the $(words $(ECO2_USED_SPARES)) spares of the change"; exit 1; }; \
	  convert $(ECO2_PICTURES)/region_$$stage.png -resize 800x800 doc/images/eco2_region_$$stage.png; \
	done

# HAND-OFF OF RELEASE 1.5
# The base's tile is gathered as a level of its own. The change's top is
# gathered by the same target from the change's files, with a check of
# currency of its own in place of the flow's stamps, which the change does
# not write. FINAL and VIEWS name the change's files in that sub-make, so -o
# keeps the flow's rules for them from running.
R15_HANDOFF := build/handoff_r15
R15_RELEASE := $(HANDOFF_COMMITTED)/release-1.5
R15_SPARE_LISTS := spare_cells_prf_tile.txt spare_cells_prf_top.txt
ECO2_LAYOUT_INPUTS := eco2 flow/eco2/change.tcl flow/eco2/edit.tcl flow/eco2/finish.tcl flow/eco/route.tcl \
  flow/eco/splice_def.py scripts/eco2.mk
eco2_view_files = $(ECO2_VIEWS_DIR)/prf_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO2_VIEWS_DIR)/prf_top_$(corner).lib)
eco2_layout_files = $(foreach kind,def gds v spef sdc,$(ECO2_FINAL_TOP).$(kind)) $(eco2_view_files)

handoff_inputs_prf_tile_spare = $(sort $(rtl_prf_tile) r96/rtl.patch constraints/prf_tile_r96_func.sdc \
  constraints/prf_tile_r96_shift.sdc designs/prf_tile_spare.json flow/prf_tile_spare flow/prf_tile_r96 \
  $(floorplan_script_prf_tile_spare) $(floorplan_inputs_prf_tile_spare) $(place_inputs_prf_tile_spare) \
  $(cts_inputs_prf_tile_spare) $(final_inputs_prf_tile_spare) flow/route_layers.tcl flow/write_views.tcl \
  tools/synth.tcl tools/tools.mk)
handoff_inputs_prf_top_spare = $(sort $(handoff_inputs_prf_tile_spare) $(rtl_prf_top) eco/rtl.patch lp/rtl.patch \
  constraints/prf_top_r96_func.sdc constraints/prf_top_r96_shift.sdc designs/prf_top_spare.json flow/prf_top_spare \
  flow/prf_top_r96 flow/prf_top $(filter-out build/%,$(floorplan_inputs_prf_top_spare)) $(place_inputs_prf_top_spare) \
  $(cts_inputs_prf_top_spare) $(final_inputs_prf_top_spare))

# The base's levels read release 1.4's constraints, so their SDC views are
# written from those, as the handoff's own rule writes a level's.
ifneq ($(filter prf_tile_spare prf_top_spare,$(LEVEL)),)
$(HANDOFF_STAMPS)/$(LEVEL)_r96_sdc: $(call HANDOFF_SPEF,slow) FORCE
	$(call stamp,$(call HANDOFF_SPEF,slow) constraints/$(DESIGN)_r96_func.sdc constraints/$(DESIGN)_r96_shift.sdc scripts/handoff_sdc.tcl)

$(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc: $(HANDOFF)/$(DESIGN)_%.sdc: $(HANDOFF_STAMPS)/$(LEVEL)_r96_sdc
	unset SCAN_EN_FREE; HANDOFF_LIBS="$(CORNER_LIBS_slow)" HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(call HANDOFF_SPEF,slow) \
	  HANDOFF_MODE_SDC=constraints/$(DESIGN)_r96_$*.sdc HANDOFF_OUT=$@.new \
	  $(call layout_script,$(CURDIR)/scripts/handoff_sdc.tcl,$(HANDOFF)/$(LEVEL)_$*_sdc.log)
	sed '1{/generated-by:/d}' $@.new > $@
	rm $@.new
endif

handoff_bumps_prf_top_spare = $(HANDOFF)/prf_top_bumps.txt
handoff-level: $(handoff_bumps_$(LEVEL))

r15-handoff:
	+$(MAKE) --no-print-directory handoff-level LEVEL=prf_tile_spare HANDOFF=$(R15_HANDOFF)
	+$(MAKE) --no-print-directory handoff-level LEVEL=prf_top_spare HANDOFF=$(R15_HANDOFF) HANDOFF_CURRENT=eco2-current \
	  HANDOFF_DB=$(ECO2_RESULTS)/6_final.odb HANDOFF_TOP=$(ECO2_FINAL_TOP) FINAL=$(ECO2_FINAL_TOP) \
	  VIEWS=$(ECO2_VIEWS_DIR)/prf_top HANDOFF_FLOORPLAN=$(SPARE_TOP)/floorplan/floorplan.mk \
	  HANDOFF_CONFIG=signoff/prf_top_eco2.toml \
	  handoff_inputs_prf_top_spare="$(handoff_inputs_prf_top_spare) $(ECO2_LAYOUT_INPUTS)" $(addprefix -o ,$(eco2_layout_files))
	+$(MAKE) --no-print-directory spare-lists
	cp $(SPARE_OUT)/prf_tile_spare_cells.txt $(R15_HANDOFF)/spare_cells_prf_tile.txt
	cp $(SPARE_OUT)/prf_top_spare_cells.txt $(R15_HANDOFF)/spare_cells_prf_top.txt
	$(PYTHON) scripts/handoff_manifest.py --folder $(R15_HANDOFF) \
	  --title "Hand-off views of prf_tile and prf_top, engineering change 2 on the spare-cell base (release 1.5)" \
	  --level prf_tile:$$(cat $(R15_HANDOFF)/prf_tile_spare.commit) --level prf_top:$$(cat $(R15_HANDOFF)/prf_top_spare.commit) \
	  --layout-run "prf_tile:make final views LEVEL=prf_tile_spare" --layout-run "prf_top:make eco2" \
	  --place-run "prf_tile:make place LEVEL=prf_tile_spare" --place-run "prf_top:make place LEVEL=prf_top_spare" \
	  --handoff-run "make r15-handoff" --out $(R15_HANDOFF)/manifest.txt
	$(PYTHON) scripts/eco2_manifest.py --manifest $(R15_HANDOFF)/manifest.txt \
	  --spares prf_tile:spare_cells_prf_tile.txt --spares prf_top:spare_cells_prf_top.txt \
	  --commit prf_tile:$$(cat $(R15_HANDOFF)/prf_tile_spare.commit) --commit prf_top:$$(cat $(R15_HANDOFF)/prf_top_spare.commit) \
	  --used $(ECO2_USED_SPARES)

# The text views, the spare lists and the manifest are committed in
# handoff/release-1.5, and the change's sign-off holds them equal to the
# gathered ones.
R15_HANDOFF_TEXT := $(HANDOFF_TEXT) $(R15_SPARE_LISTS)

r15-handoff-copy: r15-handoff
	mkdir -p $(R15_RELEASE)
	for file in $(R15_HANDOFF_TEXT); do cp $(R15_HANDOFF)/$$file $(R15_RELEASE)/$$file; done

# ARCS AGAINST FLAT TIMING
# The gathered views of release 1.5 (the base's tile, the change's top)
# against flat timing of the same layouts: at one slew and load, and at three
# input slews and three output loads in both modes. Both models are written
# with scan_en free, so both levels are timed flat with it free in the
# functional mode. The change's routed top
# gives up to 66.2 ps at the tiles' scan inputs at SS and loads their outputs
# with up to 4.35 fF (make r15-handoff-arcs-conditions), inside the span.
R15_ARCS := build/r15_checks/handoff_arcs
R15_ARCS_SLEWS := 5 20 80
R15_ARCS_LOADS := 0.5 4 6

.PHONY: r15-handoff-arcs r15-handoff-arcs-span r15-handoff-arcs-conditions
r15-handoff-arcs r15-handoff-arcs-span r15-handoff-arcs-conditions:
	$(MAKE) $(patsubst r15-%,%,$@) HANDOFF=$(R15_HANDOFF) ARCS=$(R15_ARCS) \
	  ARCS_SLEWS="$(R15_ARCS_SLEWS)" ARCS_LOADS="$(R15_ARCS_LOADS)" \
	  HANDOFF_TILE=$(SPARE_TILE_FINAL) HANDOFF_TOP=$(ECO2_FINAL_TOP) TILE_FLOW=$(SPARE_FLOW) \
	  ARCS_CONSTRAINTS=constraints/%_r96_func.sdc ARCS_SHIFT_CONSTRAINTS=constraints/%_r96_shift.sdc \
	  ARCS_FREE_LEVELS="prf_tile prf_top"

# CURRENCY OF THE CHANGE
# The change's stamps are hashed again as its rules hash them, each product
# must be newer than the step before it, and the base's top must be current
# with its own inputs, since the change starts from its database.
eco2_stamp_current = test "$$({ sha256sum $(2); printf '%s\n' $(3); } | sha256sum)" = "$$(cat $(ECO2)/stamps/$(1))" \
  || { echo "ECO2: the $(1) step is older than its inputs, run make eco2"; exit 1; }
eco2_newer = test ! $(2) -nt $(1) || { echo "ECO2: $(1) is older than $(2), run make eco2"; exit 1; }

eco2-current:
	for file in $(eco2_layout_files); do test -s $$file || { echo "ECO2: $$file is missing or empty"; exit 1; }; done
	$(call eco2_stamp_current,edit,flow/eco2/change.tcl flow/eco2/edit.tcl $(ECO2_START)/6_final.odb,)
	$(call eco2_stamp_current,route,$(ECO2_LAYOUT)/1_edit.def flow/eco/route.tcl flow/route_layers.tcl,)
	$(call eco2_newer,$(ECO2_LAYOUT)/1_edit.def,$(ECO2)/stamps/edit)
	$(call eco2_newer,$(ECO2_LAYOUT)/2_route.def,$(ECO2)/stamps/route)
	$(call eco2_newer,$(ECO2_LAYOUT)/3_spliced.def,$(ECO2_LAYOUT)/2_route.def)
	$(call eco2_newer,$(ECO2_RESULTS)/6_1_fill.odb,$(ECO2_LAYOUT)/3_spliced.def)
	$(call eco2_newer,$(ECO2_FINAL_TOP).def,$(ECO2_RESULTS)/6_1_fill.odb)
	for file in $(eco2_view_files); do $(call eco2_newer,$$file,$(ECO2_FINAL_TOP).def); done
	$(call eco2_newer,$(ECO2_FINAL_TOP).def,$(SPARE_TILE)/views/prf_tile.lef)
	+$(MAKE) --no-print-directory handoff-current LEVEL=prf_top_spare HANDOFF=$(HANDOFF) FINAL=$(SPARE_TOP_FINAL) \
	  VIEWS=$(SPARE_TOP)/views/prf_top
