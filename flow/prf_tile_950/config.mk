# The 950 MHz grade of the tile: release 1.1's tile and flow, built again
# at 1.052 ns in a folder of its own (constraints/prf_tile_950_*.sdc).
export DESIGN_NAME = prf_tile
export DESIGN_NICKNAME = prf_tile_950
export PLATFORM = asap7

flow_dir := $(abspath $(dir $(DESIGN_CONFIG))..)
export GRADE_DIR = $(flow_dir)/prf_tile_950
export GRADE_SHARED_DIR = $(flow_dir)/grade_950

# LIBRARIES AND CORNERS
# RVT comes first, so flops, clock buffers and ties are RVT and LVT serves the late paths.
# SLVT is loaded for the swap stage after the tree, and barred from the flow's own repair.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES)

# DFFHQx4 has no scan twin. The platform sets this list later, so it is overridden.
# Repair took clock inverters (CKINVDC) into the scan_en tree, so they are barred too.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* CKINVDC* *_ASAP7_75t_SL

# CONSTRAINTS
# scan_en stays free in the flow, so that shift paths get hold repair too.
export SCAN_EN_FREE = 1

# FLOORPLAN
# The outline and the pins come from the synthesized netlist, so the file is
# missing until the floorplan step writes it, and the floorplan then stops.
-include $(WORK_HOME)/floorplan/floorplan.mk
export GRADE_PINS_TCL = $(WORK_HOME)/floorplan/pins.tcl
export FOOTPRINT_TCL = $(GRADE_SHARED_DIR)/footprint.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/scan_swap.tcl
export PDN_TCL = $(flow_dir)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(flow_dir)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The placer spreads cells evenly over the core. Denser clusters overflowed
# the horizontal tracks of M2 and M4 in global routing.
export PLACE_DENSITY_LB_ADDON = 0.0

# CLOCK TREE
# The tree keeps its two gate levels, so gates are never cloned. Slew at the
# slow corner is held to 60 ps, which leaves the typical corner well inside
# its limit. Timing is repaired after the SDC is read again with the tree.
export PRE_CTS_TCL = $(flow_dir)/clock_tree_setup.tcl
export CTS_ARGS = -max_slew 60 -max_skew 20 -no_gate_clones
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(GRADE_DIR)/clock_tree_repair.tcl
# Each row gate drives its 16 flops without a tree buffer. The SLVT gate has
# the shortest enable setup (38 ps against 58 for ICGx1 in RVT).
export ROW_GATE_CELL = ICGx3_ASAP7_75t_SL
export SLVT_MARGIN_PS = 15
export SLVT_ROUNDS = 8
# The routed layout is swapped only where it still misses setup.
export ROUTE_SLVT_MARGIN_PS = 0
export TILE_SDC_FILE := $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/route_layers.tcl
