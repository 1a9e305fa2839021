# MUTANT RUNS
# Three survivors of the sign-off's mutant draws, each applied to its own
# copy of the RTL, against the run written to catch it. Every run must pass
# on the RTL and fail on its mutant, and each outcome is one line.
MUTANT_OUT ?= build/mutant_runs
MUTANT_MODELS := tests/models/ICGx1_ASAP7_75t_R.v
MUTANT_OUTCOMES := $(MUTANT_OUT)/outcomes.txt
MUTANTS := row_clock_inverted idle_carry_reset_inverted tile_gate_test_enable_stuck

.PHONY: mutant-runs mutant-copies

# COPIES
mutant-copies:
	@for mutant in $(MUTANTS); do \
	  rm -rf $(MUTANT_OUT)/$$mutant && mkdir -p $(MUTANT_OUT)/$$mutant && cp -r rtl $(MUTANT_OUT)/$$mutant/rtl && \
	  patch -s -p1 -d $(MUTANT_OUT)/$$mutant < tests/mutants/$$mutant.patch || exit 1; \
	done

# $(call verdict,log) gives PASS for a log that ends with BENCH PASS, FAIL
# for one in which the bench reported a failure, and ERROR for a run that
# ended otherwise (a build error, a crash), which never counts as a catch
verdict = $$(if tail -1 $(1) | grep -qx 'BENCH PASS'; then echo PASS; elif grep -q '^BENCH FAIL' $(1); then echo FAIL; else echo ERROR; fi)

# $(call judged,seen,expected)
judged = $$([ $(1) = $(2) ] && echo as expected || echo 'UNEXPECTED, $(2) expected')

# $(call sign_off_runs,copy,rtl folder,expected) runs every run of the
# sign-off testbench, as designs/prf_top.json lists them
define sign_off_runs
	@rm -rf $(MUTANT_OUT)/bench/$(1) && mkdir -p $(MUTANT_OUT)/bench/$(1)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("designs/prf_top.json"))["bench"]["plusargs"]))' \
	  > $(MUTANT_OUT)/bench/$(1)/runs.txt
	@start=$$SECONDS; total=0; passed=0; failing=''; broken=''; \
	while read -r args; do \
	  name=$$(echo $$args | tr -d + | tr ' ' ,); \
	  log=$(MUTANT_OUT)/bench/$(1)/$$name.log; \
	  $(call simulate_threads,$(2)/*.sv $(MUTANT_MODELS) tb/prf_tb.sv,prf_tb,$$args,$$log); \
	  total=$$((total + 1)); \
	  case $(call verdict,$$log) in \
	    PASS) passed=$$((passed + 1)) ;; \
	    FAIL) failing="$$failing $$name" ;; \
	    *) broken="$$broken $$name" ;; \
	  esac; \
	done < $(MUTANT_OUT)/bench/$(1)/runs.txt; \
	if [ -n "$$broken" ] || [ $$total -eq 0 ]; then seen=ERROR; elif [ -n "$$failing" ]; then seen=FAIL; else seen=PASS; fi; \
	printf 'sign-off testbench, %s: %s of %s runs pass%s%s (%s s): %s, %s\n' '$(1)' $$passed $$total \
	  "$${failing:+, failing:$$failing}" "$${broken:+, not run to the end:$$broken}" $$((SECONDS - start)) \
	  $$seen "$(call judged,$$seen,$(3))" | tee -a $(MUTANT_OUTCOMES)
endef

# $(call own_run,check,bench,copy,rtl folder,expected) runs a bench of
# tests/mutants, which reaches inside the design
define own_run
	@rm -rf $(MUTANT_OUT)/$(1)/$(3) && mkdir -p $(MUTANT_OUT)/$(1)/$(3)
	@start=$$SECONDS; log=$(MUTANT_OUT)/$(1)/$(3)/sim.log; \
	$(call simulate_threads,$(4)/*.sv $(MUTANT_MODELS) tests/mutants/$(2).sv,$(2),,$$log); \
	seen=$(call verdict,$$log); \
	summary=$$(grep -E '^(Idle carry|Idle hold|Tile clock edges):' $$log | sed 's/: \(PASS\|FAIL\).*//'); \
	printf '%s, %s: %s (%s s): %s, %s\n' '$(1)' '$(3)' "$${summary:-no summary line}" $$((SECONDS - start)) \
	  $$seen "$(call judged,$$seen,$(5))" | tee -a $(MUTANT_OUTCOMES)
endef

# ALL RUNS
mutant-runs: mutant-copies
	@rm -f $(MUTANT_OUTCOMES)
	$(call sign_off_runs,rtl,rtl,PASS)
	$(call sign_off_runs,row_clock_inverted,$(MUTANT_OUT)/row_clock_inverted/rtl,FAIL)
	$(call own_run,idle_carry,idle_carry_tb,rtl,rtl,PASS)
	$(call own_run,idle_carry,idle_carry_tb,idle_carry_reset_inverted,$(MUTANT_OUT)/idle_carry_reset_inverted/rtl,FAIL)
	$(call own_run,gate_edges,gate_edges_tb,rtl,rtl,PASS)
	$(call own_run,gate_edges,gate_edges_tb,tile_gate_test_enable_stuck,$(MUTANT_OUT)/tile_gate_test_enable_stuck/rtl,FAIL)
	@test $$(grep -c ', as expected$$' $(MUTANT_OUTCOMES)) -eq 6 || { echo 'mutant runs: some outcome is not as expected'; exit 1; }
