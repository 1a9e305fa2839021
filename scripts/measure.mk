# MEASUREMENTS
MEASURE := build/measure
TILE_PLACED := build/prf_tile/place
TOP_PLACED := build/prf_top/place
CELL_MODELS := $(MEASURE)/asap7_cells.v tests/models/ICGx1_ASAP7_75t_R.v

TILE_FLOW ?= prf_tile
tile_flow_value = $(shell $(call run_flow,$(TILE_FLOW),print-$(1)) | sed -n 's/^$(1): //p')

.PHONY: measure measure-slvt measure-gating measure-utilization scan-shift reset-sim reset-sim-placed \
  scan-broken-netlist reset-bad-rtl cell-models

measure: measure-slvt measure-gating measure-utilization scan-shift reset-sim reset-sim-placed

# SLVT SHARE
# The top comes last, so that the block total takes every tile instance in it.
SLVT_LAYOUTS ?= $(TILE_PLACED)/prf_tile.def $(TOP_PLACED)/prf_top.def

measure-slvt:
	$(PYTHON) scripts/measure_slvt.py $(SLVT_LAYOUTS)

# GATED FLOPS
GATING_TILE ?= $(TILE_PLACED)/prf_tile.v
GATING_TOP ?= $(TOP_PLACED)/prf_top.v

measure-gating:
	$(PYTHON) scripts/measure_gating.py --tile $(GATING_TILE) --top $(GATING_TOP)

# TILE UTILIZATION
UTILIZATION_DEF ?= $(TILE_PLACED)/prf_tile.def

measure-utilization:
	$(PYTHON) scripts/measure_utilization.py --def $(UTILIZATION_DEF) \
	  --lef $(call tile_flow_value,TECH_LEF) $(call tile_flow_value,SC_LEF) $(call tile_flow_value,ADDITIONAL_LEFS)

# SCAN SHIFT
# The simulator's status and the bench's own lines are both judged, so a
# run that stops early fails even where its printed lines pass.
SCAN_LEVEL ?= prf_tile
SCAN_NETLIST ?= build/$(SCAN_LEVEL)/place/$(SCAN_LEVEL).v
SCAN_TILE_NETLIST ?= $(TILE_PLACED)/prf_tile.v
SCAN_DIR := $(MEASURE)/scan_$(SCAN_LEVEL)
scan_files_prf_tile = $(SCAN_NETLIST) tests/scan/scan_dut_tile.sv
scan_files_prf_top = $(SCAN_TILE_NETLIST) $(SCAN_NETLIST) tests/scan/scan_dut_top.sv
SCAN_CHAINS ?= build/$(SCAN_LEVEL)/place/scan_chains.txt
SCAN_TILE_CHAINS ?= $(TILE_PLACED)/scan_chains.txt
scan_chains_prf_top = --tile-chains $(SCAN_TILE_CHAINS)

scan-shift: $(MEASURE)/asap7_cells.v
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(PYTHON) scripts/scan_shift.py lengths --chains $(SCAN_CHAINS) \
	  $(scan_chains_$(SCAN_LEVEL)) --out $(SCAN_DIR)/lengths.mem
	status=0; \
	$(call simulate_threads,$(CELL_MODELS) $(scan_files_$(SCAN_LEVEL)) tests/scan/scan_tb.sv,scan_tb,+lengths=$(SCAN_DIR)/lengths.mem,$(SCAN_DIR)/sim.log) || status=$$?; \
	$(PYTHON) scripts/scan_shift.py verdict --lengths $(SCAN_DIR)/lengths.mem --log $(SCAN_DIR)/sim.log || status=1; \
	exit $$status

scan-broken-netlist:
	mkdir -p $(MEASURE)/scan_broken
	$(PYTHON) scripts/break_chain.py --netlist $(TILE_PLACED)/prf_tile.v --chains $(TILE_PLACED)/scan_chains.txt \
	  --out $(MEASURE)/scan_broken/prf_tile.v

# FOUR-STATE RESET
RESET_RTL ?= $(sort $(wildcard rtl/*.sv))
RESET_BENCH ?= tb/reset_tb.sv

reset-sim:
	rm -rf $(MEASURE)/reset_rtl && mkdir -p $(MEASURE)/reset_rtl
	status=0; \
	$(call simulate_threads,$(RESET_RTL) tests/models/ICGx1_ASAP7_75t_R.v $(RESET_BENCH),reset_tb,,$(MEASURE)/reset_rtl/sim.log) || status=$$?; \
	$(PYTHON) scripts/reset_verdict.py --name RTL --log $(MEASURE)/reset_rtl/sim.log || status=1; \
	exit $$status

RESET_TILE_NETLIST ?= $(TILE_PLACED)/prf_tile.v
RESET_TOP_NETLIST ?= $(TOP_PLACED)/prf_top.v
RESET_NAME ?= placed prf_top

reset-sim-placed: $(MEASURE)/asap7_cells.v
	rm -rf $(MEASURE)/reset_placed && mkdir -p $(MEASURE)/reset_placed
	status=0; \
	$(call simulate_threads,$(CELL_MODELS) $(RESET_TILE_NETLIST) $(RESET_TOP_NETLIST) $(RESET_BENCH),reset_tb,,$(MEASURE)/reset_placed/sim.log) || status=$$?; \
	$(PYTHON) scripts/reset_verdict.py --name "$(RESET_NAME)" --log $(MEASURE)/reset_placed/sim.log || status=1; \
	exit $$status

reset-bad-rtl:
	rm -rf $(MEASURE)/reset_bad && mkdir -p $(MEASURE)/reset_bad
	cp -r rtl $(MEASURE)/reset_bad/
	patch -s -d $(MEASURE)/reset_bad -p1 < tests/cases/reset_no_tag_clear.patch

# CELL MODELS
# Written from the Liberty functions of the cells that the placed and final
# netlists use, so they follow each new layout.
MODEL_NETLISTS = $(wildcard $(TILE_PLACED)/prf_tile.v $(TOP_PLACED)/prf_top.v build/prf_tile/final/prf_tile.v build/prf_top/final/prf_top.v)
cell-models: $(MEASURE)/asap7_cells.v
$(MEASURE)/asap7_cells.v: $(MODEL_NETLISTS) scripts/cell_models.py
	mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --liberty $(call tile_flow_value,WC_NLDM_LIB_FILES) \
	  --netlist $(MODEL_NETLISTS) --skip ICGx1_ASAP7_75t_R $(CELL_MODEL_OPTIONS) --out $@
