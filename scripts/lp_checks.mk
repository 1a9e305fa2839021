# CHECKS OF THE POWER RECOVERY (RELEASE 1.3)
# The own checks of release 1.1, as the 950 MHz grade runs them
# (scripts/grade_checks.mk), on the recovery's final layouts of both levels,
# with the recovery's constraints. Outputs stay under build/lp_checks.
# SOURCES
# The recovery's power change to the top (lp/rtl.patch, segment gates on the
# idle counters) applies to a copy of the engineering change's sources, so
# release 1.1 and the grade keep theirs.
LP := build/lp
LP_SRC := $(LP)/src
LP_PATCHES := lp/rtl.patch

$(LP)/stamps/src: $(ECO_SRC)/.patched FORCE
	$(call stamp,$(LP_PATCHES) $(ECO)/stamps/src,src)

$(LP_SRC)/.patched: $(LP)/stamps/src
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests $(LP_SRC)/
	for change in $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC) < $$change || exit 1; done
	touch $@

.PHONY: lp-src
lp-src: $(LP_SRC)/.patched

LP_CHECK_VARS = GRADE_TILE_LEVEL=prf_tile_lp GRADE_TOP_LEVEL=prf_top_lp GRADE_OUT=build/lp_checks \
  GRADE_HANDOFF=build/handoff_lp GRADE_RELEASE=$(HANDOFF_COMMITTED)/release-1.3 GRADE_FLOW=prf_tile_lp \
  GRADE_SDC_SUFFIX=_lp GRADE_NAME="the power recovery" GRADE_TITLE="power recovery at 850 MHz (release 1.3)" \
  GRADE_HANDOFF_RUN="make lp-handoff" GRADE_FLAT_FLOORS="--setup-floor-ps 31 --hold-floor-ps 5"

LP_OWN_CHECKS := lp-check-top-chains lp-measure-slvt lp-measure-gating lp-scan-shift lp-mutant-runs \
  lp-reset-sim-final lp-flat-timing lp-handoff lp-handoff-arcs

.PHONY: lp-own-checks $(LP_OWN_CHECKS) lp-handoff-copy lp-pictures

# Every check runs even after one has failed, and the failed ones are named
# at the end. The hand-off comes last, since its arcs read the gathered views.
lp-own-checks:
	+failed=''; for check in $(LP_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	test -z "$$failed" || { echo "Recovery checks failed:$$failed"; exit 1; }

lp-check-top-chains lp-measure-gating lp-scan-shift lp-reset-sim-final lp-flat-timing lp-handoff lp-handoff-arcs lp-handoff-copy:
	+$(MAKE) --no-print-directory $(patsubst lp-%,grade-%,$@) $(LP_CHECK_VARS)

# The recovery loads no SLVT; its share at each level is still measured.
lp-measure-slvt:
	$(MAKE) measure-slvt SLVT_LAYOUTS="build/prf_tile_lp/final/prf_tile.def build/prf_top_lp/final/prf_top.def"

# INPUTS OF THE RECOVERY'S LAYOUTS
# Its own settings, hooks and design files, and release 1.1's sources,
# constraints and scripts that it reuses. The Makefile stays out, as in the
# other lists.
handoff_inputs_prf_tile_lp = $(sort $(rtl_prf_tile) $(wildcard constraints/prf_tile_lp_*.sdc) designs/prf_tile_lp.json \
  flow/prf_tile_lp $(floorplan_script_prf_tile_lp) $(floorplan_inputs_prf_tile_lp) \
  $(place_inputs_prf_tile_lp) $(cts_inputs_prf_tile_lp) $(final_inputs_prf_tile_lp) \
  flow/route_layers.tcl flow/write_views.tcl tools/synth.tcl tools/tools.mk)
handoff_inputs_prf_top_lp = $(sort $(handoff_inputs_prf_tile_lp) $(rtl_prf_top) eco/rtl.patch lp/rtl.patch \
  $(wildcard constraints/prf_top_lp_*.sdc) designs/prf_top_lp.json flow/prf_top_lp flow/prf_top \
  $(filter-out build/%,$(floorplan_inputs_prf_top_lp)) $(place_inputs_prf_top_lp) $(cts_inputs_prf_top_lp) \
  $(final_inputs_prf_top_lp))

# PICTURES
lp-pictures:
	mkdir -p doc/images
	convert build/prf_tile_lp/final/prf_tile.png -resize 800x800 doc/images/prf_tile_lp.png
	convert build/prf_top_lp/final/prf_top.png -resize 800x800 doc/images/prf_top_lp.png

# MUTANT RUN
# The top's one survivor in the sign-off's draw on release 1.3 is release
# 1.1's: the reset term of idle counter 7's carry into bits 31:24 inverted,
# which shows only after 2^24 idle cycles. Its carry flag now also opens that
# byte's new gate, so the run written for it (tests/mutants/idle_carry_tb.sv,
# which deposits the counters below the carry) is run on the recovery's
# sources, where it must pass, and on a copy with the mutant, where it must
# fail.
LP_MUTANT_OUT := build/lp_checks/mutant_runs

.PHONY: lp-mutant-runs
lp-mutant-runs: $(LP_SRC)/.patched
	rm -rf $(LP_MUTANT_OUT) && mkdir -p $(LP_MUTANT_OUT)/lp_idle_carry_reset_inverted
	cp -r $(LP_SRC)/rtl $(LP_MUTANT_OUT)/lp_idle_carry_reset_inverted/rtl
	patch -s -p1 -d $(LP_MUTANT_OUT)/lp_idle_carry_reset_inverted < tests/mutants/lp_idle_carry_reset_inverted.patch
	$(MAKE) --no-print-directory lp-mutant-outcomes MUTANT_OUT=$(LP_MUTANT_OUT)

lp-mutant-outcomes:
	@rm -f $(MUTANT_OUTCOMES)
	$(call own_run,idle_carry,idle_carry_tb,lp_rtl,$(LP_SRC)/rtl,PASS)
	$(call own_run,idle_carry,idle_carry_tb,lp_idle_carry_reset_inverted,$(MUTANT_OUT)/lp_idle_carry_reset_inverted/rtl,FAIL)
	@test $$(grep -c ', as expected$$' $(MUTANT_OUTCOMES)) -eq 2 || { echo 'mutant runs: some outcome is not as expected'; exit 1; }
