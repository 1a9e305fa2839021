# CHECKS OF ENGINEERING CHANGE 1
# The release's own checks and hand-off targets, run on the change's top and
# the tile of release 1.0.1.
ifndef eco_checks_read
eco_checks_read := yes

ECO_FINAL ?= $(ECO)/final
ECO_VIEWS ?= $(ECO)/views
ECO_SIGNOFF ?= build/signoff/prf_top_eco
ECO_OWN_OUT ?= build/eco_checks
ECO_HANDOFF ?= build/handoff_eco
ECO_TB ?= $(ECO_SRC)/tb
ECO_TOP = $(ECO_FINAL)/prf_top
ECO_MEASURE = MEASURE=$(ECO_OWN_OUT)/measure MODEL_NETLISTS="$(FINAL_TILE).v $(ECO_TOP).v"

# Sub-makes name this file as well as the Makefile, so that the targets below
# can be reached whether or not the Makefile includes it. The guard above
# keeps a second reading out.
eco_make = $(MAKE) --no-print-directory -f Makefile -f scripts/eco_checks.mk

.PHONY: eco-checks eco-top-chains eco-slvt eco-gating eco-scan-shift eco-reset-sim eco-reset-sim-final \
  eco-flat-timing eco-power eco-current handoff-eco handoff-eco-copy handoff-eco-arcs handoff-eco-arcs-span \
  handoff-eco-arcs-conditions

# ALL CHECKS
# Every check runs even after one has failed, and the failed ones are named
# at the end. Power comes last, since it reads the extraction of the
# change's own sign-off run.
ECO_OWN_CHECKS := eco-top-chains eco-slvt eco-gating eco-scan-shift eco-reset-sim eco-reset-sim-final \
  eco-flat-timing eco-power

eco-checks:
	+failed=''; for check in $(ECO_OWN_CHECKS); do $(eco_make) $$check || failed="$$failed $$check"; done; \
	test -z "$$failed" || { echo "ECO checks failed:$$failed"; exit 1; }

# CHAINS, SLVT AND GATING
# The change adds no register, so the chains of the frozen top's placement still hold.
eco-top-chains:
	$(MAKE) check-top-chains CHAINS_NETLIST=$(ECO_TOP).v

eco-slvt:
	$(MAKE) measure-slvt SLVT_LAYOUTS="$(FINAL_TILE).def $(ECO_TOP).def"

eco-gating:
	$(MAKE) measure-gating GATING_TILE=$(FINAL_TILE).v GATING_TOP=$(ECO_TOP).v

# SCAN SHIFT
eco-scan-shift:
	$(MAKE) scan-shift SCAN_LEVEL=prf_top SCAN_NETLIST=$(ECO_TOP).v SCAN_TILE_NETLIST=$(FINAL_TILE).v $(ECO_MEASURE)

# FOUR-STATE RESET
eco-reset-sim: $(ECO_SRC)/.patched
	$(MAKE) reset-sim RESET_RTL="$(ECO_RTL)" RESET_BENCH=$(ECO_TB)/reset_tb.sv $(ECO_MEASURE)

eco-reset-sim-final: $(ECO_SRC)/.patched
	$(MAKE) reset-sim-placed RESET_TILE_NETLIST=$(FINAL_TILE).v RESET_TOP_NETLIST=$(ECO_TOP).v \
	  RESET_BENCH=$(ECO_TB)/reset_tb.sv RESET_NAME="final prf_top of the change" $(ECO_MEASURE)

# FLAT TIMING
eco-flat-timing:
	$(MAKE) flat-timing FLAT=$(ECO_OWN_OUT)/flat FLAT_TOP=$(ECO_TOP)

# POWER RATIOS AT SS
eco-power: $(ECO_SRC)/.patched
	$(MAKE) power-ratio POWER_CORNER=SS POWER=$(ECO_OWN_OUT)/power POWER_TOP=$(ECO_FINAL) \
	  POWER_SIGNOFF_TOP=$(ECO_SIGNOFF) POWER_TB=$(ECO_TB)/prf_tb.sv

# DATABASE OF THE CHANGE
# The SPEF and SDC of the views are written from the change's final database.
ECO_DB ?= $(ECO_RESULTS)/6_final.odb

# HAND-OFF VIEWS
# The tile is gathered as for the release. The top is gathered by the same
# target from the change's files, with its own check of currency in place of
# the flow's stamps, which the change does not write. FINAL and VIEWS name
# the change's files in that sub-make, so -o keeps the flow's rules for them
# from ever running.
ECO_LAYOUT_INPUTS ?= eco flow/eco/logic_change.py flow/eco/edit.tcl flow/eco/route.tcl flow/eco/splice_def.py flow/eco/finish.tcl scripts/eco.mk
eco_view_files = $(ECO_VIEWS)/prf_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO_VIEWS)/prf_top_$(corner).lib)
eco_layout_files = $(foreach kind,def gds v spef sdc,$(ECO_TOP).$(kind)) $(eco_view_files)

handoff-eco: $(ECO_DB)
	+$(eco_make) handoff-level LEVEL=prf_tile HANDOFF=$(ECO_HANDOFF)
	+$(eco_make) handoff-level LEVEL=prf_top HANDOFF=$(ECO_HANDOFF) HANDOFF_CURRENT=eco-current HANDOFF_DB=$(ECO_DB) \
	  HANDOFF_TOP=$(ECO_TOP) FINAL=$(ECO_TOP) VIEWS=$(ECO_VIEWS)/prf_top \
	  handoff_inputs_prf_top="$(handoff_inputs_prf_top) $(ECO_LAYOUT_INPUTS)" $(addprefix -o ,$(eco_layout_files))
	$(PYTHON) scripts/handoff_manifest.py --folder $(ECO_HANDOFF) \
	  --level prf_tile:$$(cat $(ECO_HANDOFF)/prf_tile.commit) --level prf_top:$$(cat $(ECO_HANDOFF)/prf_top.commit) \
	  --layout-run "prf_top:make eco" \
	  --out $(ECO_HANDOFF)/manifest.txt

# The text views of release 1.1 are committed in handoff/release-1.1, and
# its sign-off holds them equal to the gathered ones.
ECO_HANDOFF_TEXT := prf_top.lef prf_top_scan_chains.txt prf_top_func.sdc prf_top_shift.sdc prf_top_bumps.txt manifest.txt

handoff-eco-copy: handoff-eco
	mkdir -p $(HANDOFF_COMMITTED)/release-1.1
	for file in $(ECO_HANDOFF_TEXT); do cp $(ECO_HANDOFF)/$$file $(HANDOFF_COMMITTED)/release-1.1/$$file; done

eco-current:
	for file in $(eco_layout_files); do test -s $$file || { echo "ECO: $$file is missing or empty"; exit 1; }; done
	for file in $(eco_view_files); do \
	  test ! $(ECO_TOP).def -nt $$file || { echo "ECO: $$file is older than $(ECO_TOP).def"; exit 1; }; \
	done
	test ! $(TILE_VIEWS)/prf_tile.lef -nt $(ECO_TOP).def || { echo "ECO: $(ECO_TOP).def is older than the tile's abstract"; exit 1; }
	mkdir -p $(HANDOFF)

# ARCS AGAINST FLAT TIMING
# Both levels, each view of the change's gathering against flat timing with
# the change's top.
handoff-eco-arcs:
	$(MAKE) handoff-arcs HANDOFF=$(ECO_HANDOFF) ARCS=$(ECO_OWN_OUT)/handoff_arcs HANDOFF_TOP=$(ECO_TOP)

# The same at three input slews and three output loads, in both modes
handoff-eco-arcs-span:
	$(MAKE) handoff-arcs-span HANDOFF=$(ECO_HANDOFF) ARCS=$(ECO_OWN_OUT)/handoff_arcs HANDOFF_TOP=$(ECO_TOP)

handoff-eco-arcs-conditions:
	$(MAKE) handoff-arcs-conditions HANDOFF=$(ECO_HANDOFF) ARCS=$(ECO_OWN_OUT)/handoff_arcs HANDOFF_TOP=$(ECO_TOP)

endif
