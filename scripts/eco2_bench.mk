# ENGINEERING CHANGE 2: TESTBENCH
# The change's bench on the change's RTL, the deliberate bugs of eco2/checks
# against the runs written to catch them, and the model cross-check at the
# derivative's register count.
ECO2_BENCH_OUT := build/eco2_bench
ECO2_BENCH_MODELS := tests/models/ICGx1_ASAP7_75t_R.v
ECO2_BENCH_TB = $(ECO2_TB)/prf_tb.sv
ECO2_BENCH_OUTCOMES := $(ECO2_BENCH_OUT)/checks/outcomes.txt

# Runs that catch each bug of eco2/checks
ECO2_RUN_AHB := +test=ahb +seed=1 +fab_phase_ps=0
ECO2_RUN_FABRIC := +test=fabric_reset +seed=1 +fab_phase_ps=400
ECO2_RUN_CORE := +test=core_reset +seed=1
ECO2_CHECK_RUNS_ahb := id_version_2 read_no_error write_no_error seq_no_error snapshot_no_error busy_sets_error \
  read_clears_error narrow_read_clears zero_write_clears clear_by_bit_0 narrow_write_ignored clear_without_decode \
  error_set_late clear_after_error_lost
ECO2_CHECK_RUNS_fabric_reset := fabric_reset_keeps_error no_error_after_reset
ECO2_CHECK_RUNS_core_reset := core_reset_clears_error
ECO2_CHECKS_ALL := $(sort $(basename $(notdir $(wildcard eco2/checks/*.patch))))
ECO2_CHECKS_LISTED := $(sort $(ECO2_CHECK_RUNS_ahb) $(ECO2_CHECK_RUNS_fabric_reset) $(ECO2_CHECK_RUNS_core_reset))

.PHONY: eco2-bench eco2-bench-checks eco2-trace-check

# SIGN-OFF RUNS
# Every run of designs/prf_top_eco2.json must end with BENCH PASS.
eco2-bench: $(ECO2_SRC)/.patched
	@rm -rf $(ECO2_BENCH_OUT)/runs && mkdir -p $(ECO2_BENCH_OUT)/runs
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("designs/prf_top_eco2.json"))["bench"]["plusargs"]))' \
	  > $(ECO2_BENCH_OUT)/runs/runs.txt
	@start=$$SECONDS; total=0; failing=''; \
	while read -r args; do \
	  name=$$(echo $$args | tr -d + | tr ' ' ,); \
	  log=$(ECO2_BENCH_OUT)/runs/$$name.log; \
	  $(call simulate_threads,$(ECO2_RTL) $(ECO2_BENCH_MODELS) $(ECO2_BENCH_TB),prf_tb,$$args,$$log); \
	  total=$$((total + 1)); \
	  seen=$(call verdict,$$log); \
	  echo "$$name: $$seen"; \
	  [ $$seen = PASS ] || failing="$$failing $$name"; \
	done < $(ECO2_BENCH_OUT)/runs/runs.txt; \
	echo "change 2 testbench on the change's RTL: $$total runs$${failing:+, not passing:$$failing} ($$((SECONDS - start)) s)"; \
	[ $$total -eq 12 ] && [ -z "$$failing" ]

# DELIBERATE BUGS
# Each bug is a patch on a copy of the change's RTL. Its run must pass on the
# change's RTL and fail on the copy. A run that ends without the bench's own
# verdict (a build error, a crash) never counts as a catch.

# $(call eco2_check_run,name,rtl files,plusargs,expected)
define eco2_check_run
	@log=$(ECO2_BENCH_OUT)/checks/$(1).$$(echo '$(3)' | tr -d + | tr ' ' ,).log; \
	$(call simulate_threads,$(2) $(ECO2_BENCH_MODELS) $(ECO2_BENCH_TB),prf_tb,$(3),$$log); \
	seen=$(call verdict,$$log); \
	first=$$(grep -m1 -E '^(ERROR|BENCH FAIL)' $$log | cut -c1-110); \
	printf '%s, %s: %s%s, %s\n' '$(1)' '$(3)' $$seen "$${first:+ ($$first)}" "$(call judged,$$seen,$(4))" \
	  | tee -a $(ECO2_BENCH_OUTCOMES)

endef

eco2-bench-checks: $(ECO2_SRC)/.patched
	@test '$(ECO2_CHECKS_ALL)' = '$(ECO2_CHECKS_LISTED)' || \
	  { echo 'change 2 bench checks: eco2/checks and the list of runs differ'; exit 1; }
	@rm -rf $(ECO2_BENCH_OUT)/checks && mkdir -p $(ECO2_BENCH_OUT)/checks
	@for check in $(ECO2_CHECKS_ALL); do \
	  head -1 eco2/checks/$$check.patch | grep -q '^deliberate test bug' || { echo "$$check: not marked as a deliberate test bug"; exit 1; }; \
	  mkdir -p $(ECO2_BENCH_OUT)/checks/$$check && cp -r $(ECO2_SRC)/rtl $(ECO2_BENCH_OUT)/checks/$$check/rtl && \
	  patch -s -p1 -d $(ECO2_BENCH_OUT)/checks/$$check < eco2/checks/$$check.patch || exit 1; \
	done
	$(call eco2_check_run,rtl,$(ECO2_RTL),$(ECO2_RUN_AHB),PASS)
	$(call eco2_check_run,rtl,$(ECO2_RTL),$(ECO2_RUN_FABRIC),PASS)
	$(call eco2_check_run,rtl,$(ECO2_RTL),$(ECO2_RUN_CORE),PASS)
	$(foreach check,$(ECO2_CHECK_RUNS_ahb),$(call eco2_check_run,$(check),$(ECO2_BENCH_OUT)/checks/$(check)/rtl/*.sv,$(ECO2_RUN_AHB),FAIL))
	$(foreach check,$(ECO2_CHECK_RUNS_fabric_reset),$(call eco2_check_run,$(check),$(ECO2_BENCH_OUT)/checks/$(check)/rtl/*.sv,$(ECO2_RUN_FABRIC),FAIL))
	$(foreach check,$(ECO2_CHECK_RUNS_core_reset),$(call eco2_check_run,$(check),$(ECO2_BENCH_OUT)/checks/$(check)/rtl/*.sv,$(ECO2_RUN_CORE),FAIL))
	@expected=$$(( 3 + $(words $(ECO2_CHECKS_LISTED)) )); \
	seen=$$(grep -c ', as expected$$' $(ECO2_BENCH_OUTCOMES)); \
	echo "change 2 bench checks: $$seen of $$expected outcomes as expected"; \
	[ $$seen -eq $$expected ]

# MODEL CROSS-CHECK
# The change's model replays the core and fabric traces of the change's
# bench at 96 registers. Its unit tests read the committed trace case, so
# they run on a copy that holds tests/cases beside the model.
ECO2_TRACE_OUT := $(ECO2_BENCH_OUT)/trace
ECO2_TRACE_RUNS := hazards core_reset random ahb fabric_reset

eco2-trace-check: $(ECO2_SRC)/.patched
	rm -rf $(ECO2_TRACE_OUT) && mkdir -p $(ECO2_TRACE_OUT)/tests
	cp -r $(ECO2_SRC)/model $(ECO2_TRACE_OUT)/model
	cp -r tests/cases $(ECO2_TRACE_OUT)/tests/cases
	PRF_NUM_PREGS=$(R96_COUNT) $(PYTHON) -m unittest discover -s $(ECO2_TRACE_OUT)/model
	set -e; for run in $(ECO2_TRACE_RUNS); do \
	  $(call simulate_threads,$(ECO2_RTL) $(ECO2_BENCH_MODELS) $(ECO2_BENCH_TB),prf_tb,+test=$$run +seed=1 +trace,$(ECO2_TRACE_OUT)/$$run.log); \
	  tail -1 $(ECO2_TRACE_OUT)/$$run.log | grep -qx 'BENCH PASS'; \
	  PRF_NUM_PREGS=$(R96_COUNT) $(PYTHON) $(ECO2_TRACE_OUT)/model/check_trace.py --ahb $(ECO2_TRACE_OUT)/$$run.log; \
	done

# MUTANT RUNS
# The one survivor of the sign-off's draw on the change's sources is release
# 1.4's: the reset term of idle counter 7's carry into bits 31:24, which needs
# 2^24 idle cycles at the ports. The change leaves the idle counters as they
# are, so the run written for it in release 1.3 is applied to a copy of the
# change's RTL with the same mutant. It must pass on the change's RTL and
# fail on the mutant.
ECO2_MUTANT_OUT := $(ECO2_BENCH_OUT)/mutant_runs

.PHONY: eco2-mutant-runs eco2-mutant-outcomes
eco2-mutant-runs: $(ECO2_SRC)/.patched
	rm -rf $(ECO2_MUTANT_OUT) && mkdir -p $(ECO2_MUTANT_OUT)/lp_idle_carry_reset_inverted
	cp -r $(ECO2_SRC)/rtl $(ECO2_MUTANT_OUT)/lp_idle_carry_reset_inverted/rtl
	patch -s -p1 -d $(ECO2_MUTANT_OUT)/lp_idle_carry_reset_inverted < tests/mutants/lp_idle_carry_reset_inverted.patch
	$(MAKE) --no-print-directory eco2-mutant-outcomes MUTANT_OUT=$(ECO2_MUTANT_OUT)

eco2-mutant-outcomes:
	@rm -f $(MUTANT_OUTCOMES)
	$(call own_run,idle_carry,idle_carry_tb,eco2_rtl,$(ECO2_SRC)/rtl,PASS)
	$(call own_run,idle_carry,idle_carry_tb,lp_idle_carry_reset_inverted,$(MUTANT_OUT)/lp_idle_carry_reset_inverted/rtl,FAIL)
	@test $$(grep -c ', as expected$$' $(MUTANT_OUTCOMES)) -eq 2 || { echo 'mutant runs: some outcome is not as expected'; exit 1; }
