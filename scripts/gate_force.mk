# OVERRIDE LATENCY
# The bench observes the synchronizer and the tile ports by hierarchical
# reference, so it stays apart from the sign-off testbench.
GATE_FORCE_RTL ?= $(sort $(wildcard rtl/*.sv))
GATE_FORCE_OUT ?= build/gate_force

.PHONY: gate-force

gate-force:
	mkdir -p $(GATE_FORCE_OUT) && rm -f $(GATE_FORCE_OUT)/sim.log
	$(call simulate_threads,$(GATE_FORCE_RTL) tests/models/ICGx1_ASAP7_75t_R.v tests/gate_force/gate_force_tb.sv,gate_force_tb,,$(GATE_FORCE_OUT)/sim.log)
	grep '^GATE_FORCE latency' $(GATE_FORCE_OUT)/sim.log
	tail -1 $(GATE_FORCE_OUT)/sim.log | grep -qx 'BENCH PASS'
