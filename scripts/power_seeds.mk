# POWER AT THREE SEEDS AND THREE CORNERS
# Each release's three power runs (workload, half, idle) are simulated at
# seeds 1, 2 and 3 of the bench's traffic, and each seed's dumps are
# reported at TT, SS and FF: nine ratios for each release. Every report's
# output is kept, and the table reads them all. A release's targets are
# checked by its own target; the baseline of an earlier release records its
# figures and lists a ratio above its limit as a miss without stopping.
POWER_SEEDS_OUT ?= build/power_seeds
POWER_SEED_LIST := 1 2 3
POWER_CORNER_LIST ?= TT SS FF

# RELEASE 1.1
# The release 1.0.1 tile under the ECO's top, with the patched bench, and
# the parasitics of the ECO's sign-off at SS and FF.
power_release_1_1 = POWER_TILE=build/prf_tile/final POWER_TOP=$(ECO_FINAL) \
  POWER_SIGNOFF_TILE=build/signoff/prf_tile POWER_SIGNOFF_TOP=$(ECO_SIGNOFF) POWER_TB=$(ECO_TB)/prf_tb.sv

# RELEASE 1.2, THE 950 MHZ GRADE
power_release_1_2 = $(filter-out POWER=%,$(grade_power))

# One release's nine reports. $(1) names the release, $(2) its settings.
# A report that fails its limits still leaves its output for the table; a
# report that did not run leaves no verdict line, which the table fails.
define power_seed_runs
	mkdir -p $(POWER_SEEDS_OUT)/$(1)
	set -e; for seed in $(POWER_SEED_LIST); do for corner in $(POWER_CORNER_LIST); do \
	  echo "== $(1) seed $$seed corner $$corner"; \
	  $(MAKE) --no-print-directory power-ratio $(2) POWER=$(POWER_SEEDS_OUT)/$(1)/seed$$seed \
	    POWER_SEED=$$seed POWER_CORNER=$$corner $(3) > $(POWER_SEEDS_OUT)/$(1)/seed$$seed-$$corner.log 2>&1 \
	    || echo "report exit $$?" >> $(POWER_SEEDS_OUT)/$(1)/seed$$seed-$$corner.log; \
	  tail -3 $(POWER_SEEDS_OUT)/$(1)/seed$$seed-$$corner.log; \
	done; done
endef

.PHONY: power-seeds-1.1 power-seeds-1.2 power-seeds-table

power-seeds-1.1: $(ECO_SRC)/.patched
	$(call power_seed_runs,release-1.1,$(power_release_1_1))
	$(PYTHON) scripts/power_seeds.py --release release-1.1 --folder $(POWER_SEEDS_OUT)/release-1.1 --baseline \
	  > $(POWER_SEEDS_OUT)/release-1.1.txt || { cat $(POWER_SEEDS_OUT)/release-1.1.txt; exit 1; }
	cat $(POWER_SEEDS_OUT)/release-1.1.txt

# Release 1.1's table is committed (lp/release-1.1-power.txt, written by the
# target above), so that release 1.3's reports can be held against it
# without building release 1.1 first. A new run of release 1.1's nine
# reports must give the same table.
LP_POWER_REFERENCE := lp/release-1.1-power.txt

.PHONY: power-seeds-1.1-check
power-seeds-1.1-check: power-seeds-1.1
	grep -v '^#' $(LP_POWER_REFERENCE) | diff - $(POWER_SEEDS_OUT)/release-1.1.txt \
	  && echo "PASS release 1.1's nine power reports equal $(LP_POWER_REFERENCE)"

power-seeds-1.2: $(ECO_SRC)/.patched
	$(call power_seed_runs,release-1.2,$(power_release_1_2))
	$(PYTHON) scripts/power_seeds.py --release release-1.2 --folder $(POWER_SEEDS_OUT)/release-1.2 --baseline

# RELEASE 1.3, THE POWER RECOVERY
# The recovery's layouts at release 1.1's period, with the parasitics of
# their own sign-off at SS and FF. Each report also checks the goal on the
# half-load ratio, and the table checks half and full load in mW against
# release 1.1's committed table at the same seed and corner.
# POWER_CORNER_LIST=TT runs the corner that needs no sign-off extraction,
# which the planted faults read.
LP_POWER_GOALS := --half-goal-pct 57
LP_POWER_SEEDS := $(POWER_SEEDS_OUT)/release-1.3
power_release_1_3 = POWER_TILE=build/prf_tile_lp/final POWER_TOP=build/prf_top_lp/final \
  POWER_SIGNOFF_TILE=build/signoff/prf_tile_lp POWER_SIGNOFF_TOP=build/signoff/prf_top_lp POWER_TB=$(ECO_TB)/prf_tb.sv \
  TILE_FLOW=prf_tile_lp CELL_MODEL_OPTIONS="--gate-model tests/models/ICGx1_ASAP7_75t_R.v"
lp_power_table = $(PYTHON) scripts/power_seeds.py --release release-1.3 --folder $(LP_POWER_SEEDS) \
  --reference-table $(LP_POWER_REFERENCE) --corners $(POWER_CORNER_LIST)

.PHONY: lp-power-seeds lp-power-table

lp-power-seeds: $(ECO_SRC)/.patched
	for file in $(foreach kind,v def spef,build/prf_tile_lp/final/prf_tile.$(kind) build/prf_top_lp/final/prf_top.$(kind)); do \
	  test -s $$file || { echo "FAIL power seeds: $$file is missing"; exit 1; }; \
	done
	$(call power_seed_runs,release-1.3,$(power_release_1_3),POWER_GOALS="$(LP_POWER_GOALS)")
	$(lp_power_table)

# The reports again from the power logs as they stand, and the table
lp-power-table:
	set -e; for seed in $(POWER_SEED_LIST); do for corner in $(POWER_CORNER_LIST); do \
	  $(MAKE) --no-print-directory power-report $(power_release_1_3) POWER=$(LP_POWER_SEEDS)/seed$$seed \
	    POWER_SEED=$$seed POWER_CORNER=$$corner POWER_GOALS="$(LP_POWER_GOALS)" > $(LP_POWER_SEEDS)/seed$$seed-$$corner.log 2>&1 \
	    || echo "report exit $$?" >> $(LP_POWER_SEEDS)/seed$$seed-$$corner.log; \
	done; done
	$(lp_power_table)
