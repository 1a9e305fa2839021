LEVEL ?= prf_tile
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
SDC ?= constraints/$(LEVEL)_func.sdc
PYTHON ?= python3
comma := ,
space := $(subst x,,x x)

include tools/tools.mk

# LEVELS
rtl_prf_tile := rtl/prf_clock_gate.sv rtl/prf_tile_group.sv rtl/prf_tile.sv
rtl_prf_top := $(sort $(wildcard rtl/*.sv))
blackboxes_prf_tile :=
blackboxes_prf_top := prf_tile

RTL := $(rtl_$(LEVEL))
BLACKBOXES := $(blackboxes_$(LEVEL))
CONFIG := flow/$(LEVEL)/config.mk
BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/stamps
RESULTS := $(BUILD)/results/asap7/$(LEVEL)/base
REPORTS := $(BUILD)/reports/asap7/$(LEVEL)/base
NETLIST := $(BUILD)/synth/$(LEVEL).v
FLOORPLAN := $(RESULTS)/2_floorplan.odb
PLACED := $(BUILD)/place/$(LEVEL).def

# Values of the flow's configuration, read from the flow itself
flow_value = $(shell $(call run_flow,$(LEVEL),print-$(1)) | sed -n 's/^$(1): //p')
DONT_USE = $(call flow_value,DONT_USE_CELLS)

.PHONY: synth floorplan place ci-place picture clean FORCE
synth: $(NETLIST)
floorplan: $(FLOORPLAN)
place: $(PLACED)

# STAMPS
# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage is redone when the content of its inputs changes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) inputs changed"; fi
endef

config_before = sed '/^\# $(1)$$/,$$d' $(CONFIG)
config_section = sed -n '/^\# $(1)$$/,/^\# [A-Z][A-Z ]*$$/p' $(CONFIG)

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL) $(SDC) tools/synth.tcl $(CONFIG),$(LEVEL) $(BLACKBOXES))

$(STAMPS)/floorplan: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(SDC) flow/floorplan.py flow/pdn.tcl flow/scan_swap.tcl <($(call config_before,PLACEMENT)))

$(STAMPS)/place: $(FLOORPLAN) FORCE
	$(call stamp,$(STAMPS)/floorplan flow/scan_stitch.tcl flow/export_place.tcl <($(call config_section,PLACEMENT)))

SHELL := /bin/bash

# SYNTHESIS
$(NETLIST): $(STAMPS)/synth
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,$(LEVEL),$(RTL),$(SDC),$(call flow_value,WC_NLDM_LIB_FILES),$(BLACKBOXES),$(@D))

# FLOORPLAN
$(FLOORPLAN): $(STAMPS)/floorplan
	$(PYTHON) flow/floorplan.py --netlist $(NETLIST) --out $(BUILD)/floorplan \
	  --lef $(call flow_value,SC_LEF) $(call flow_value,ADDITIONAL_LEFS)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(call run_flow,$(LEVEL),do-1_synth do-floorplan)

# GLOBAL PLACEMENT
$(PLACED): $(STAMPS)/place
	$(call run_flow,$(LEVEL),do-place)
	$(call run_flow,$(LEVEL),run RUN_SCRIPT=$(CURDIR)/flow/export_place.tcl RUN_LOG_NAME_STEM=3_export)
	mkdir -p $(@D)
	cp $(RESULTS)/3_place.def $(@D)/$(LEVEL).def
	cp $(RESULTS)/3_place.v $(@D)/$(LEVEL).v
	cp $(REPORTS)/3_timing.rpt $(REPORTS)/scan_chains.txt $(@D)/

picture: $(BUILD)/place/$(LEVEL).png
$(BUILD)/place/$(LEVEL).png: $(PLACED) flow/picture.tcl
	cd $(BUILD)/place && PICTURE_DEF=$(LEVEL).def PICTURE_PNG=$(LEVEL).png \
	  PICTURE_LEFS="$(call flow_value,TECH_LEF) $(call flow_value,SC_LEF) $(call flow_value,ADDITIONAL_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash $(CURDIR)/flow/picture.tcl > picture.log 2>&1

# CI
ci-place: $(PLACED)
	$(call unmatched_constraints,$(BUILD)/logs/asap7/$(LEVEL)/base/1_synth.log)
	$(call run_flow,$(LEVEL),run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED) --floorplan $(BUILD)/floorplan/floorplan.json \
	  --config $(CONFIG) --chains $(BUILD)/place/scan_chains.txt --netlist $(NETLIST) \
	  --lef $(call flow_value,TECH_LEF) $(call flow_value,SC_LEF) $(call flow_value,ADDITIONAL_LEFS)
	$(call equivalence,$(LEVEL),$(RTL),$(BLACKBOXES),$(BUILD)/place/$(LEVEL).v,$(call flow_value,WC_NLDM_LIB_FILES),$(BUILD)/eqcheck)

clean:
	rm -rf $(BUILD)
