export DESIGN_NAME = prf_tile
export PLATFORM = asap7

flow_dir := $(abspath $(dir $(DESIGN_CONFIG))..)

# LIBRARIES AND CORNERS
# RVT comes first, so flops, clock buffers and ties are RVT and LVT serves the late paths.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES)

# DFFHQx4 has no scan twin. The platform sets this list later, so it is overridden.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# CONSTRAINTS
# scan_en stays free in the flow, so that shift paths get hold repair too.
export SCAN_EN_FREE = 1

# FLOORPLAN
# The outline and the pins come from the synthesized netlist, so the file is
# missing until the floorplan step writes it, and the floorplan then stops.
-include $(WORK_HOME)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(WORK_HOME)/floorplan/pins.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/scan_swap.tcl
export PDN_TCL = $(flow_dir)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(flow_dir)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20
