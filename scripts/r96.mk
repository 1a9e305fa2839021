# RELEASE 1.4, THE DERIVATIVE AT 96 REGISTERS
# Release 1.3's function with NUM_PREGS at 96, built in folders of its own.
R96 := build/r96
R96_SRC := $(R96)/src
R96_TB := $(R96_SRC)/tb
R96_COUNT := 96
R96_PATCHES := r96/rtl.patch r96/model.patch

# SOURCES
# The tile comes from rtl/ and the top from release 1.3's patched copy, and
# one patch then sets NUM_PREGS at every default. The bench is the locked
# bench with the locked change's patch, and only its register-count line is
# set; the model reads the count from PRF_NUM_PREGS.
$(R96)/stamps/src: $(LP_SRC)/.patched FORCE
	$(call stamp,$(R96_PATCHES) $(LP)/stamps/src $(rtl_prf_tile) tb/prf_tb.sv tb/reset_tb.sv eco/bench.patch \
	  scripts/bench_count.py,src $(R96_COUNT))

$(R96_SRC)/.patched: $(R96)/stamps/src
	rm -rf $(R96_SRC) $(R96)/bench && mkdir -p $(R96_SRC)/rtl $(R96)/bench
	cp $(LP_SRC)/rtl/*.sv $(R96_SRC)/rtl/
	cp $(rtl_prf_tile) $(R96_SRC)/rtl/
	cp -r $(LP_SRC)/model $(LP_SRC)/tests $(R96_SRC)/
	for change in $(R96_PATCHES); do patch -s -p1 -d $(R96_SRC) < $$change || exit 1; done
	cp -r tb $(R96)/bench/
	patch -s -p1 -d $(R96)/bench < eco/bench.patch
	$(PYTHON) scripts/bench_count.py --base $(R96)/bench/tb --count $(R96_COUNT) --out $(R96_TB)
	$(PYTHON) scripts/bench_count.py --base $(R96)/bench/tb --count $(R96_COUNT) --check $(R96_TB)
	touch $@

.PHONY: r96-src r96-bench-check
r96-src: $(R96_SRC)/.patched

# The bench as it stands against the locked files, with no rebuild first
r96-bench-check:
	$(PYTHON) scripts/bench_count.py --base $(R96)/bench/tb --count $(R96_COUNT) --check $(R96_TB)

# MODEL CROSS-CHECK
# The derivative's bench prints its trace, and its copy of the model replays
# it at the same register count.
R96_TRACE_OUT := build/r96_checks/trace
R96_TRACE_RUNS := hazards core_reset random
R96_RTL = $(addprefix $(R96_SRC)/,$(rtl_prf_top))

.PHONY: r96-trace-check
r96-trace-check: $(R96_SRC)/.patched
	rm -rf $(R96_TRACE_OUT) && mkdir -p $(R96_TRACE_OUT)/tests
	cp -r $(R96_SRC)/model $(R96_TRACE_OUT)/model
	cp -r tests/cases $(R96_TRACE_OUT)/tests/cases
	PRF_NUM_PREGS=$(R96_COUNT) $(PYTHON) -m unittest discover -s $(R96_TRACE_OUT)/model
	set -e; for run in $(R96_TRACE_RUNS); do \
	  $(call simulate_threads,$(R96_RTL) tests/models/ICGx1_ASAP7_75t_R.v $(R96_TB)/prf_tb.sv,prf_tb,+test=$$run +seed=1 +trace,$(R96_TRACE_OUT)/$$run.log); \
	  tail -1 $(R96_TRACE_OUT)/$$run.log | grep -qx 'BENCH PASS'; \
	  PRF_NUM_PREGS=$(R96_COUNT) $(PYTHON) $(R96_TRACE_OUT)/model/check_trace.py --ahb $(R96_TRACE_OUT)/$$run.log; \
	done

# OWN CHECKS
# Release 1.1's own checks as the grade and release 1.3 run them
# (scripts/grade_checks.mk), on the derivative's final layouts, constraints
# and bench. Outputs stay under build/r96_checks.
R96_CHECK_VARS = GRADE_TILE_LEVEL=prf_tile_r96 GRADE_TOP_LEVEL=prf_top_r96 GRADE_OUT=build/r96_checks \
  GRADE_HANDOFF=build/handoff_r96 GRADE_RELEASE=$(HANDOFF_COMMITTED)/release-1.4 GRADE_FLOW=prf_tile_r96 \
  GRADE_SDC_SUFFIX=_r96 GRADE_NAME="the derivative at 96 registers" \
  GRADE_TITLE="derivative at 96 registers (release 1.4)" GRADE_HANDOFF_RUN="make r96-handoff"

R96_OWN_CHECKS := r96-check-top-chains r96-measure-slvt r96-measure-gating r96-scan-shift r96-mutant-runs \
  r96-reset-sim-final r96-flat-timing r96-handoff r96-handoff-arcs r96-handoff-arcs-span

.PHONY: r96-own-checks $(R96_OWN_CHECKS) r96-handoff-copy r96-handoff-arcs-conditions r96-pictures

# Every check runs even after one has failed, and the failed ones are named
# at the end. The hand-off comes last, since its arcs read the gathered views.
r96-own-checks:
	+failed=''; for check in $(R96_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	test -z "$$failed" || { echo "Derivative checks failed:$$failed"; exit 1; }

r96-check-top-chains r96-measure-gating r96-scan-shift r96-handoff r96-handoff-arcs r96-handoff-copy:
	+$(MAKE) --no-print-directory $(patsubst r96-%,grade-%,$@) $(R96_CHECK_VARS)

# The views at three input slews and three output loads, in both modes. The
# derivative's routed top presents up to 75.8 ps at the tiles' control pins
# at SS (make r96-handoff-arcs-conditions), above release 1.1's 63.4 ps, so
# its span reaches 80 ps.
R96_ARCS_SLEWS := 5 20 80
R96_ARCS_LOADS := 0.5 4 6

r96-handoff-arcs-span r96-handoff-arcs-conditions:
	$(MAKE) $(patsubst r96-%,%,$@) HANDOFF=build/handoff_r96 ARCS=build/r96_checks/handoff_arcs \
	  ARCS_SLEWS="$(R96_ARCS_SLEWS)" ARCS_LOADS="$(R96_ARCS_LOADS)" \
	  HANDOFF_TILE=build/prf_tile_r96/final/prf_tile HANDOFF_TOP=build/prf_top_r96/final/prf_top TILE_FLOW=prf_tile_r96 \
	  ARCS_CONSTRAINTS=constraints/%_r96_func.sdc ARCS_SHIFT_CONSTRAINTS=constraints/%_r96_shift.sdc

# Flat timing holds the derivative's floors: setup +31 ps at SS, hold +5 ps.
r96-flat-timing:
	$(MAKE) flat-timing FLAT=build/r96_checks/flat FLAT_TILE=build/prf_tile_r96/final/prf_tile \
	  FLAT_TOP=build/prf_top_r96/final/prf_top FLAT_SDC=constraints/prf_top_r96_func.sdc TILE_FLOW=prf_tile_r96 \
	  FLAT_FLOORS="--setup-floor-ps 31 --hold-floor-ps 5"

r96-measure-slvt:
	$(MAKE) measure-slvt SLVT_LAYOUTS="build/prf_tile_r96/final/prf_tile.def build/prf_top_r96/final/prf_top.def"

# The four-state reset runs the derivative's own reset bench.
r96-reset-sim-final: $(R96_SRC)/.patched
	+$(MAKE) --no-print-directory reset-sim-placed RESET_TILE_NETLIST=build/prf_tile_r96/final/prf_tile.v \
	  RESET_TOP_NETLIST=build/prf_top_r96/final/prf_top.v RESET_BENCH=$(R96_TB)/reset_tb.sv \
	  RESET_NAME="final prf_top of the derivative at 96 registers" MEASURE=build/r96_checks/measure TILE_FLOW=prf_tile_r96 \
	  MODEL_NETLISTS="build/prf_tile_r96/final/prf_tile.v build/prf_top_r96/final/prf_top.v" \
	  CELL_MODEL_OPTIONS="--gate-model tests/models/ICGx1_ASAP7_75t_R.v"

# The top's bumps come from its own floorplan and configuration. The
# release's rule has read its list of bump files already, so the derivative's
# top adds its own.
handoff_bumps_prf_top_r96 = $(HANDOFF)/prf_top_bumps.txt
handoff-level: $(handoff_bumps_$(LEVEL))

# PICTURES
r96-pictures:
	mkdir -p doc/images
	convert build/prf_tile_r96/final/prf_tile.png -resize 800x800 doc/images/prf_tile_r96.png
	convert build/prf_top_r96/final/prf_top.png -resize 800x800 doc/images/prf_top_r96.png

# INPUTS OF THE DERIVATIVE'S LAYOUTS
handoff_inputs_prf_tile_r96 = $(sort $(rtl_prf_tile) r96/rtl.patch $(wildcard constraints/prf_tile_r96_*.sdc) \
  designs/prf_tile_r96.json flow/prf_tile_r96 $(floorplan_script_prf_tile_r96) $(floorplan_inputs_prf_tile_r96) \
  $(place_inputs_prf_tile_r96) $(cts_inputs_prf_tile_r96) $(final_inputs_prf_tile_r96) \
  flow/route_layers.tcl flow/write_views.tcl tools/synth.tcl tools/tools.mk)
handoff_inputs_prf_top_r96 = $(sort $(handoff_inputs_prf_tile_r96) $(rtl_prf_top) eco/rtl.patch lp/rtl.patch \
  $(wildcard constraints/prf_top_r96_*.sdc) designs/prf_top_r96.json flow/prf_top_r96 flow/prf_top \
  $(filter-out build/%,$(floorplan_inputs_prf_top_r96)) $(place_inputs_prf_top_r96) $(cts_inputs_prf_top_r96) \
  $(final_inputs_prf_top_r96))

# MUTANT RUNS
# The survivors of the sign-off's draws on the derivative's sources are
# applied to copies of them: at the top the idle counter carry, as in
# release 1.3, and a segment gate of an idle counter opened by its carry
# flag alone, and at the tile the tile gate's test enable. The run written
# for each must pass on the derivative and fail on its mutant.
R96_MUTANT_OUT := build/r96_checks/mutant_runs
R96_MUTANTS := lp_idle_carry_reset_inverted segment_idle_stuck tile_gate_test_enable_stuck

.PHONY: r96-mutant-runs r96-mutant-outcomes
r96-mutant-runs: $(R96_SRC)/.patched
	rm -rf $(R96_MUTANT_OUT) && mkdir -p $(R96_MUTANT_OUT)
	for mutant in $(R96_MUTANTS); do \
	  mkdir -p $(R96_MUTANT_OUT)/$$mutant && cp -r $(R96_SRC)/rtl $(R96_MUTANT_OUT)/$$mutant/rtl && \
	  patch -s -p1 -d $(R96_MUTANT_OUT)/$$mutant < tests/mutants/$$mutant.patch || exit 1; \
	done
	$(MAKE) --no-print-directory r96-mutant-outcomes MUTANT_OUT=$(R96_MUTANT_OUT)

r96-mutant-outcomes:
	@rm -f $(MUTANT_OUTCOMES)
	$(call own_run,idle_carry,idle_carry_tb,r96_rtl,$(R96_SRC)/rtl,PASS)
	$(call own_run,idle_carry,idle_carry_tb,lp_idle_carry_reset_inverted,$(MUTANT_OUT)/lp_idle_carry_reset_inverted/rtl,FAIL)
	$(call own_run,idle_hold,idle_hold_tb,r96_rtl,$(R96_SRC)/rtl,PASS)
	$(call own_run,idle_hold,idle_hold_tb,segment_idle_stuck,$(MUTANT_OUT)/segment_idle_stuck/rtl,FAIL)
	$(call own_run,gate_edges,gate_edges_tb,r96_rtl,$(R96_SRC)/rtl,PASS)
	$(call own_run,gate_edges,gate_edges_tb,tile_gate_test_enable_stuck,$(MUTANT_OUT)/tile_gate_test_enable_stuck/rtl,FAIL)
	@test $$(grep -c ', as expected$$' $(MUTANT_OUTCOMES)) -eq 6 || { echo 'mutant runs: some outcome is not as expected'; exit 1; }

# POWER AT THREE SEEDS AND THREE CORNERS
# The derivative's layouts with the parasitics of their own sign-off at SS
# and FF and its own bench. The first routed layout, built with release
# 1.3's levers unchanged, is the reference: its table is committed
# (r96/reference-power.txt, written by make r96-power-reference). The
# release's table then checks the half-load goal of 58% in each report, and
# half load at most 58% and full load at most 100% of the reference's full
# load at each seed and corner.
R96_POWER_GOALS := --half-goal-pct 58
R96_POWER_SEEDS := $(POWER_SEEDS_OUT)/release-1.4
R96_POWER_REFERENCE := r96/reference-power.txt
power_release_1_4 = POWER_TILE=build/prf_tile_r96/final POWER_TOP=build/prf_top_r96/final \
  POWER_SIGNOFF_TILE=build/signoff/prf_tile_r96 POWER_SIGNOFF_TOP=build/signoff/prf_top_r96 POWER_TB=$(R96_TB)/prf_tb.sv \
  POWER_SDC=constraints/prf_top_r96_func.sdc TILE_FLOW=prf_tile_r96 \
  CELL_MODEL_OPTIONS="--gate-model tests/models/ICGx1_ASAP7_75t_R.v"
r96_power_table = $(PYTHON) scripts/power_seeds.py --release release-1.4 --folder $(R96_POWER_SEEDS) \
  --reference-table $(R96_POWER_REFERENCE) --reference-share-pct 58 --corners $(POWER_CORNER_LIST)

.PHONY: r96-power-layouts r96-power-reference r96-power-seeds r96-power-table r96-ir-maps

r96-power-layouts:
	for file in $(foreach kind,v def spef,build/prf_tile_r96/final/prf_tile.$(kind) build/prf_top_r96/final/prf_top.$(kind)); do \
	  test -s $$file || { echo "FAIL power seeds: $$file is missing"; exit 1; }; \
	done

r96-power-reference: $(R96_SRC)/.patched r96-power-layouts
	$(call power_seed_runs,release-1.4-reference,$(power_release_1_4))
	$(PYTHON) scripts/power_seeds.py --release release-1.4-reference --folder $(POWER_SEEDS_OUT)/release-1.4-reference \
	  > $(POWER_SEEDS_OUT)/release-1.4-reference.txt || { cat $(POWER_SEEDS_OUT)/release-1.4-reference.txt; exit 1; }
	{ echo "# The reference layout's power at three seeds and three corners: generated by make r96-power-reference"; \
	  echo "# (scripts/power_seeds.py) on the derivative's first routed layouts, built with release 1.3's levers."; \
	  cat $(POWER_SEEDS_OUT)/release-1.4-reference.txt; } > $(R96_POWER_REFERENCE)
	cat $(R96_POWER_REFERENCE)

r96-power-seeds: $(R96_SRC)/.patched r96-power-layouts
	$(call power_seed_runs,release-1.4,$(power_release_1_4),POWER_GOALS="$(R96_POWER_GOALS)")
	$(r96_power_table)

# The reports again from the power logs as they stand, and the table
r96-power-table:
	set -e; for seed in $(POWER_SEED_LIST); do for corner in $(POWER_CORNER_LIST); do \
	  $(MAKE) --no-print-directory power-report $(power_release_1_4) POWER=$(R96_POWER_SEEDS)/seed$$seed \
	    POWER_SEED=$$seed POWER_CORNER=$$corner POWER_GOALS="$(R96_POWER_GOALS)" > $(R96_POWER_SEEDS)/seed$$seed-$$corner.log 2>&1 \
	    || echo "report exit $$?" >> $(R96_POWER_SEEDS)/seed$$seed-$$corner.log; \
	done; done
	$(r96_power_table)

# IR maps of both levels from their sign-off runs at full load
r96-ir-maps:
	$(MAKE) ir-maps IR_LEVEL=prf_tile_r96 IR_RUN=build/signoff/prf_tile_r96 TILE_FLOW=prf_tile_r96
	$(MAKE) ir-maps IR_LEVEL=prf_top_r96 IR_RUN=build/signoff/prf_top_r96 TILE_FLOW=prf_tile_r96
