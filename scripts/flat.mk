# FLAT TIMING
# Every tile's routed netlist and parasitics under the top's, one corner a
# session, with the functional constraints.
FLAT := build/flat
FLAT_TILE ?= build/prf_tile/final/prf_tile
FLAT_TOP ?= build/prf_top/final/prf_top
FLAT_SDC ?= constraints/prf_top_func.sdc
flat_libs_SS = $(call tile_flow_value,WC_NLDM_LIB_FILES)
flat_libs_FF = $(call tile_flow_value,BC_NLDM_LIB_FILES)

.PHONY: flat-timing
FLAT_FLOORS ?=

flat-timing: $(FLAT)/SS.log $(FLAT)/FF.log
	$(PYTHON) scripts/flat_timing.py --slow $(FLAT)/SS.log --fast $(FLAT)/FF.log $(FLAT_FLOORS)

$(FLAT)/%.log: $(FLAT_TILE).v $(FLAT_TOP).v $(FLAT_TILE).spef \
  $(FLAT_TOP).spef scripts/flat_timing.tcl $(FLAT_SDC)
	mkdir -p $(@D)
	FLAT_LEF="$(call tile_flow_value,TECH_LEF) $(call tile_flow_value,SC_LEF) $(call tile_flow_value,ADDITIONAL_LEFS)" FLAT_LIBERTY="$(flat_libs_$*)" \
	  FLAT_TILE_NETLIST=$(FLAT_TILE).v FLAT_TOP_NETLIST=$(FLAT_TOP).v \
	  FLAT_TILE_SPEF=$(FLAT_TILE).spef FLAT_TOP_SPEF=$(FLAT_TOP).spef \
	  FLAT_SDC=$(FLAT_SDC) FLAT_SCRATCH=$(FLAT)/$*.arrival \
	  $(call layout_script,$(CURDIR)/scripts/flat_timing.tcl,$@.new)
	mv $@.new $@
