# ENGINEERING CHANGE 1: TESTBENCH
# The patched bench on the patched RTL, the deliberate bugs of eco/checks
# against the runs written to catch them, and the model cross-check.
ECO_BENCH_OUT ?= $(ECO)/bench
ECO_BENCH_MODELS := tests/models/ICGx1_ASAP7_75t_R.v
ECO_BENCH_TB = $(ECO_SRC)/tb/prf_tb.sv
ECO_BENCH_OUTCOMES := $(ECO_BENCH_OUT)/checks/outcomes.txt

# Runs that catch each bug of eco/checks
ECO_RUN_AHB := +test=ahb +seed=1 +fab_phase_ps=0
ECO_RUN_RESET := +test=fabric_reset +seed=1 +fab_phase_ps=400
ECO_CHECK_RUNS_ahb := id_version_1 error_one_cycle unmapped_read_data count12_error offset_00c_okay \
  offset_134_okay address_bit_11_ignored control_alias_write seq_no_error busy_error unmapped_without_hready \
  unmapped_without_hsel phase_without_hready error_decided_early no_error_in_core_reset
ECO_CHECK_RUNS_fabric_reset := error_second_cycle_okay reset_keeps_error no_error_after_reset
ECO_CHECKS_ALL := $(sort $(basename $(notdir $(wildcard eco/checks/*.patch))))
ECO_CHECKS_LISTED := $(sort $(ECO_CHECK_RUNS_ahb) $(ECO_CHECK_RUNS_fabric_reset))

.PHONY: eco-bench eco-bench-checks eco-trace-check

# SIGN-OFF RUNS
# Every run of designs/prf_top_eco.json must end with BENCH PASS.
eco-bench: $(ECO_SRC)/.patched
	@rm -rf $(ECO_BENCH_OUT)/runs && mkdir -p $(ECO_BENCH_OUT)/runs
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("designs/prf_top_eco.json"))["bench"]["plusargs"]))' \
	  > $(ECO_BENCH_OUT)/runs/runs.txt
	@start=$$SECONDS; total=0; failing=''; \
	while read -r args; do \
	  name=$$(echo $$args | tr -d + | tr ' ' ,); \
	  log=$(ECO_BENCH_OUT)/runs/$$name.log; \
	  $(call simulate_threads,$(ECO_RTL) $(ECO_BENCH_MODELS) $(ECO_BENCH_TB),prf_tb,$$args,$$log); \
	  total=$$((total + 1)); \
	  seen=$(call verdict,$$log); \
	  echo "$$name: $$seen"; \
	  [ $$seen = PASS ] || failing="$$failing $$name"; \
	done < $(ECO_BENCH_OUT)/runs/runs.txt; \
	echo "patched testbench on the patched RTL: $$total runs$${failing:+, not passing:$$failing} ($$((SECONDS - start)) s)"; \
	[ $$total -eq 12 ] && [ -z "$$failing" ]

# DELIBERATE BUGS
# Each bug is a patch on a copy of the patched RTL. Its run must pass on the
# patched RTL and fail on the copy. A run that ends without the bench's own
# verdict (a build error, a crash) never counts as a catch.

# $(call eco_check_run,name,rtl files,plusargs,expected)
define eco_check_run
	@log=$(ECO_BENCH_OUT)/checks/$(1).$$(echo '$(3)' | tr -d + | tr ' ' ,).log; \
	$(call simulate_threads,$(2) $(ECO_BENCH_MODELS) $(ECO_BENCH_TB),prf_tb,$(3),$$log); \
	seen=$(call verdict,$$log); \
	first=$$(grep -m1 -E '^(ERROR|BENCH FAIL)' $$log | cut -c1-110); \
	printf '%s, %s: %s%s, %s\n' '$(1)' '$(3)' $$seen "$${first:+ ($$first)}" "$(call judged,$$seen,$(4))" \
	  | tee -a $(ECO_BENCH_OUTCOMES)

endef

eco-bench-checks: $(ECO_SRC)/.patched
	@test '$(ECO_CHECKS_ALL)' = '$(ECO_CHECKS_LISTED)' || \
	  { echo 'eco bench checks: eco/checks and the list of runs differ'; exit 1; }
	@rm -rf $(ECO_BENCH_OUT)/checks && mkdir -p $(ECO_BENCH_OUT)/checks
	@for check in $(ECO_CHECKS_ALL); do \
	  head -1 eco/checks/$$check.patch | grep -q '^deliberate test bug' || { echo "$$check: not marked as a deliberate test bug"; exit 1; }; \
	  mkdir -p $(ECO_BENCH_OUT)/checks/$$check && cp -r $(ECO_SRC)/rtl $(ECO_BENCH_OUT)/checks/$$check/rtl && \
	  patch -s -p1 -d $(ECO_BENCH_OUT)/checks/$$check < eco/checks/$$check.patch || exit 1; \
	done
	$(call eco_check_run,rtl,$(ECO_RTL),$(ECO_RUN_AHB),PASS)
	$(call eco_check_run,rtl,$(ECO_RTL),$(ECO_RUN_RESET),PASS)
	$(foreach check,$(ECO_CHECK_RUNS_ahb),$(call eco_check_run,$(check),$(ECO_BENCH_OUT)/checks/$(check)/rtl/*.sv,$(ECO_RUN_AHB),FAIL))
	$(foreach check,$(ECO_CHECK_RUNS_fabric_reset),$(call eco_check_run,$(check),$(ECO_BENCH_OUT)/checks/$(check)/rtl/*.sv,$(ECO_RUN_RESET),FAIL))
	@expected=$$(( 2 + $(words $(ECO_CHECKS_LISTED)) )); \
	seen=$$(grep -c ', as expected$$' $(ECO_BENCH_OUTCOMES)); \
	echo "eco bench checks: $$seen of $$expected outcomes as expected"; \
	[ $$seen -eq $$expected ]

# MODEL CROSS-CHECK
# The patched model replays the core and fabric traces of the patched bench.
# Its unit tests read the committed trace case, so they run on a copy that
# holds tests/cases beside the model.
ECO_TRACE_OUT ?= $(ECO)/trace
ECO_TRACE_RUNS := hazards core_reset random ahb fabric_reset

eco-trace-check: $(ECO_SRC)/.patched
	rm -rf $(ECO_TRACE_OUT) && mkdir -p $(ECO_TRACE_OUT)/tests
	cp -r $(ECO_SRC)/model $(ECO_TRACE_OUT)/model
	cp -r tests/cases $(ECO_TRACE_OUT)/tests/cases
	$(PYTHON) -m unittest discover -s $(ECO_TRACE_OUT)/model
	set -e; for run in $(ECO_TRACE_RUNS); do \
	  $(call simulate_threads,$(ECO_RTL) $(ECO_BENCH_MODELS) $(ECO_BENCH_TB),prf_tb,+test=$$run +seed=1 +trace,$(ECO_TRACE_OUT)/$$run.log); \
	  tail -1 $(ECO_TRACE_OUT)/$$run.log | grep -qx 'BENCH PASS'; \
	  $(PYTHON) $(ECO_TRACE_OUT)/model/check_trace.py --ahb $(ECO_TRACE_OUT)/$$run.log; \
	done
