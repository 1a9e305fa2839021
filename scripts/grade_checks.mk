# CHECKS OF THE 950 MHZ GRADE
# Release 1.1's own checks and hand-off targets, run on the grade's final
# layouts of both levels. The build folders can point at other layouts, and
# the outputs stay under GRADE_OUT.
GRADE_TILE_LEVEL ?= prf_tile_950
GRADE_TOP_LEVEL ?= prf_top_950
GRADE_TILE ?= build/$(GRADE_TILE_LEVEL)
GRADE_TOP ?= build/$(GRADE_TOP_LEVEL)
GRADE_TILE_CHAINS ?= $(GRADE_TILE)/place/scan_chains.txt
GRADE_TOP_CHAINS ?= $(GRADE_TOP)/place/scan_chains.txt
GRADE_OUT ?= build/grade_checks
GRADE_HANDOFF ?= build/handoff_950
GRADE_RELEASE := $(HANDOFF_COMMITTED)/release-1.2
GRADE_TILE_FINAL = $(GRADE_TILE)/final/prf_tile
GRADE_TOP_FINAL = $(GRADE_TOP)/final/prf_top
# The suffix of the constraints' names, and the names that reports and the
# manifest give the layouts; another build (the power recovery) sets its own.
GRADE_SDC_SUFFIX ?= $(patsubst prf_tile%,%,$(GRADE_TILE_LEVEL))
grade_sdc_suffix = $(GRADE_SDC_SUFFIX)
GRADE_NAME ?= the 950 MHz grade
GRADE_TITLE ?= 950 MHz grade
GRADE_HANDOFF_RUN ?= make grade-handoff

# The grade's tile flow loads every flavour, so its libraries and LEFs time
# and model the SLVT cells of both levels.
GRADE_FLOW := prf_tile_950
grade_flow_value = $(shell $(call run_flow,$(GRADE_FLOW),print-$(1)) | sed -n 's/^$(1): //p')

# Every clock gate other than the hand-modelled one gets a copy of its model.
GRADE_MEASURE = MEASURE=$(GRADE_OUT)/measure TILE_FLOW=$(GRADE_FLOW) \
  MODEL_NETLISTS="$(GRADE_TILE_FINAL).v $(GRADE_TOP_FINAL).v" \
  CELL_MODEL_OPTIONS="--gate-model tests/models/ICGx1_ASAP7_75t_R.v"

.PHONY: grade-own-checks grade-flat-timing grade-scan-shift grade-check-top-chains grade-reset-sim-final \
  grade-measure-slvt grade-measure-gating grade-handoff grade-handoff-copy grade-handoff-arcs

# ALL CHECKS
# Every check runs even after one has failed, and the failed ones are named
# at the end. The hand-off comes last, since its arcs read the gathered views.
GRADE_OWN_CHECKS := grade-check-top-chains grade-measure-slvt grade-measure-gating grade-scan-shift \
  grade-reset-sim-final grade-flat-timing grade-handoff grade-handoff-arcs

grade-own-checks:
	+failed=''; for check in $(GRADE_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	test -z "$$failed" || { echo "Grade checks failed:$$failed"; exit 1; }

# FLAT TIMING
# The period of each clock, and with it the port-register window, is read
# from the grade's constraints.
GRADE_FLAT_FLOORS ?=

grade-flat-timing:
	$(MAKE) flat-timing FLAT=$(GRADE_OUT)/flat FLAT_TILE=$(GRADE_TILE_FINAL) FLAT_TOP=$(GRADE_TOP_FINAL) \
	  FLAT_SDC=constraints/prf_top$(grade_sdc_suffix)_func.sdc TILE_FLOW=$(GRADE_FLOW) FLAT_FLOORS="$(GRADE_FLAT_FLOORS)"

# SCAN
grade-scan-shift:
	status=0; \
	$(MAKE) scan-shift SCAN_LEVEL=prf_tile SCAN_NETLIST=$(GRADE_TILE_FINAL).v SCAN_CHAINS=$(GRADE_TILE_CHAINS) \
	  $(GRADE_MEASURE) || status=1; \
	$(MAKE) scan-shift SCAN_LEVEL=prf_top SCAN_NETLIST=$(GRADE_TOP_FINAL).v SCAN_CHAINS=$(GRADE_TOP_CHAINS) \
	  SCAN_TILE_NETLIST=$(GRADE_TILE_FINAL).v SCAN_TILE_CHAINS=$(GRADE_TILE_CHAINS) $(GRADE_MEASURE) || status=1; \
	exit $$status

grade-check-top-chains:
	$(PYTHON) scripts/check_chains.py --chains $(GRADE_TOP_CHAINS) --group 32:35 --group 36:37 \
	  --netlist $(GRADE_TOP_FINAL).v

# FOUR-STATE RESET
# Release 1.1's function, so the bench of the engineering change.
grade-reset-sim-final: $(ECO_SRC)/.patched
	$(MAKE) reset-sim-placed RESET_TILE_NETLIST=$(GRADE_TILE_FINAL).v RESET_TOP_NETLIST=$(GRADE_TOP_FINAL).v \
	  RESET_BENCH=$(ECO_TB)/reset_tb.sv RESET_NAME="final prf_top of $(GRADE_NAME)" $(GRADE_MEASURE)

# SLVT SHARE AND ITS LEAKAGE
# The swap lists give the flavour that each SLVT cell replaced.
GRADE_TILE_SWAPPED ?= $(wildcard $(GRADE_TILE)/slvt_*.txt)
GRADE_TOP_SWAPPED ?= $(wildcard $(GRADE_TOP)/slvt_*.txt)

grade-measure-slvt:
	status=0; \
	$(MAKE) measure-slvt SLVT_LAYOUTS="$(GRADE_TILE_FINAL).def $(GRADE_TOP_FINAL).def" || status=1; \
	$(PYTHON) scripts/slvt_leakage.py --def $(GRADE_TILE_FINAL).def --def $(GRADE_TOP_FINAL).def \
	  $(foreach list,$(GRADE_TILE_SWAPPED),--swapped prf_tile:$(list)) $(foreach list,$(GRADE_TOP_SWAPPED),--swapped prf_top:$(list)) \
	  --liberty $(call grade_flow_value,WC_NLDM_LIB_FILES) || status=1; \
	exit $$status

# GATED FLOPS
grade-measure-gating:
	$(MAKE) measure-gating GATING_TILE=$(GRADE_TILE_FINAL).v GATING_TOP=$(GRADE_TOP_FINAL).v

# HAND-OFF VIEWS
# Both levels are gathered by the release's target from the grade's own
# builds, under the module names. The top's bumps come from its own
# floorplan and configuration.
handoff_bumps_prf_top_950 = $(HANDOFF)/prf_top_bumps.txt
handoff_bumps_prf_top_lp = $(HANDOFF)/prf_top_bumps.txt

# The release's rule reads its list of bump files before this file is read,
# so the grade's top adds its own here.
handoff-level: $(handoff_bumps_$(LEVEL))

grade-handoff:
	+$(MAKE) --no-print-directory handoff-level LEVEL=$(GRADE_TILE_LEVEL) HANDOFF=$(GRADE_HANDOFF)
	+$(MAKE) --no-print-directory handoff-level LEVEL=$(GRADE_TOP_LEVEL) HANDOFF=$(GRADE_HANDOFF) \
	  HANDOFF_TOP=$(GRADE_TOP_FINAL) HANDOFF_FLOORPLAN=$(GRADE_TOP)/floorplan/floorplan.mk \
	  HANDOFF_CONFIG=signoff/$(GRADE_TOP_LEVEL).toml
	$(PYTHON) scripts/handoff_manifest.py --folder $(GRADE_HANDOFF) --title "Hand-off views of prf_tile and prf_top, $(GRADE_TITLE)" \
	  --level prf_tile:$$(cat $(GRADE_HANDOFF)/$(GRADE_TILE_LEVEL).commit) --level prf_top:$$(cat $(GRADE_HANDOFF)/$(GRADE_TOP_LEVEL).commit) \
	  --layout-run "prf_tile:make final views LEVEL=$(GRADE_TILE_LEVEL)" --layout-run "prf_top:make final views LEVEL=$(GRADE_TOP_LEVEL)" \
	  --place-run "prf_tile:make place LEVEL=$(GRADE_TILE_LEVEL)" --place-run "prf_top:make place LEVEL=$(GRADE_TOP_LEVEL)" \
	  --handoff-run "$(GRADE_HANDOFF_RUN)" --out $(GRADE_HANDOFF)/manifest.txt

# The text views of release 1.2 are committed in handoff/release-1.2, and
# the grade's sign-off holds them equal to the gathered ones.
grade-handoff-copy: grade-handoff
	mkdir -p $(GRADE_RELEASE)
	for file in $(HANDOFF_TEXT); do cp $(GRADE_HANDOFF)/$$file $(GRADE_RELEASE)/$$file; done

# INPUTS OF THE GRADE'S LAYOUTS
# The grade's own settings, hooks, constraints and design files, and the
# frozen sources and scripts that it reuses. The Makefile stays out, as in
# the frozen lists, because it also carries every other release's targets,
# and an edit of those would name a newer commit with every file unchanged.
handoff_inputs_prf_tile_950 = $(sort $(rtl_prf_tile) $(wildcard constraints/prf_tile_950_*.sdc) designs/prf_tile_950.json \
  flow/prf_tile_950 flow/grade_950 $(floorplan_script_prf_tile_950) $(floorplan_inputs_prf_tile_950) \
  $(place_inputs_prf_tile_950) $(cts_inputs_prf_tile_950) $(final_inputs_prf_tile_950) \
  flow/route_layers.tcl flow/write_views.tcl tools/synth.tcl tools/tools.mk)
handoff_inputs_prf_top_950 = $(sort $(handoff_inputs_prf_tile_950) $(rtl_prf_top) eco/rtl.patch \
  $(wildcard constraints/prf_top_950_*.sdc) designs/prf_top_950.json flow/prf_top_950 flow/prf_top \
  $(filter-out build/%,$(floorplan_inputs_prf_top_950)) $(place_inputs_prf_top_950) $(cts_inputs_prf_top_950) \
  $(final_inputs_prf_top_950))

# ARCS AGAINST FLAT TIMING
grade-handoff-arcs:
	$(MAKE) handoff-arcs HANDOFF=$(GRADE_HANDOFF) ARCS=$(GRADE_OUT)/handoff_arcs HANDOFF_TILE=$(GRADE_TILE_FINAL) \
	  HANDOFF_TOP=$(GRADE_TOP_FINAL) TILE_FLOW=$(GRADE_FLOW) ARCS_CONSTRAINTS=constraints/%$(grade_sdc_suffix)_func.sdc

# PICTURES
# The committed pictures of the grade are its final layouts' pictures, scaled down.
.PHONY: grade-pictures
grade-pictures:
	mkdir -p doc/images
	convert $(GRADE_TILE_FINAL).png -resize 800x800 doc/images/prf_tile_950.png
	convert $(GRADE_TOP_FINAL).png -resize 800x800 doc/images/prf_top_950.png
