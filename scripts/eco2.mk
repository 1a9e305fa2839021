# RELEASE 1.5: ENGINEERING CHANGE 2 ON THE SPARE-CELL BASE
# The base (prf_tile_spare, prf_top_spare) is release 1.4's sources and
# constraints with spare cells added by the flow. The change is made on a
# copy of the base's sources under build/eco2/src: eco2/rtl.patch and
# eco2/model.patch on release 1.4's RTL and model, and eco2/bench.patch on
# release 1.4's bench (the locked bench, the locked patch of engineering
# change 1 and the one register-count line). Nothing outside build/ changes.
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_TB := $(ECO2_SRC)/tb
ECO2_PATCHES := eco2/rtl.patch $(wildcard eco2/model.patch)
ECO2_BENCH_PATCH := $(wildcard eco2/bench.patch)
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(rtl_prf_top))
ECO2_NETLIST := $(ECO2)/synth/prf_top.v

.PHONY: eco2-src eco2-synth eco2-spec-check

# SOURCES
$(ECO2)/stamps/src: $(R96_SRC)/.patched FORCE
	$(call stamp,$(ECO2_PATCHES) $(ECO2_BENCH_PATCH) $(R96)/stamps/src,src)

$(ECO2_SRC)/.patched: $(ECO2)/stamps/src
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r $(R96_SRC)/rtl $(R96_SRC)/model $(R96_SRC)/tests $(R96_SRC)/tb $(ECO2_SRC)/
	for change in $(ECO2_PATCHES) $(ECO2_BENCH_PATCH); do patch -s -p1 -d $(ECO2_SRC) < $$change || exit 1; done
	touch $@

eco2-src: $(ECO2_SRC)/.patched

# The change's specification patch is the record of what the change made of
# the interface: it must take doc/interface.rst back to release 1.4's text.
eco2-spec-check:
	patch -s -R -p1 --dry-run < eco2/spec.patch

# SYNTHESIS
# The base's settings: release 1.4's constraints, libraries, dont-use list
# and tile black box, with the change's RTL.
$(ECO2)/stamps/synth: $(ECO2_SRC)/.patched FORCE
	$(call stamp,$(ECO2_RTL) constraints/prf_top_r96_func.sdc tools/synth.tcl flow/prf_top_spare/config.mk,prf_top prf_tile)

$(ECO2_NETLIST): $(ECO2)/stamps/synth
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize,prf_top,$(ECO2_RTL),constraints/prf_top_r96_func.sdc,$(call flow_value,WC_NLDM_LIB_FILES),prf_tile,$(@D))

eco2-synth:
	$(MAKE) $(ECO2_NETLIST) LEVEL=prf_top_spare
