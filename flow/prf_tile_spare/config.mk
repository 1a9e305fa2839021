export DESIGN_NAME = prf_tile
export DESIGN_NICKNAME = prf_tile_spare
export PLATFORM = asap7

flow_dir := $(abspath $(dir $(DESIGN_CONFIG))..)
export HOOK_DIR = $(flow_dir)/prf_tile_spare
export RELEASE_FLOW_DIR = $(flow_dir)

# LIBRARIES AND CORNERS
# RVT comes first, so flops, clock buffers and ties are RVT and LVT serves the late paths.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES)

# DFFHQx4 has no scan twin. The platform sets this list later, so it is overridden.
# Repair took clock inverters (CKINVDC) into the scan_en tree, so they are barred too.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* CKINVDC*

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
# Spare groups are added after the first placement and before the chains are
# stitched (flow/prf_tile_spare/first_placement.tcl). Each group is 14 cells
# in one row segment, 5.94 um long, and a group lies within
# SPARE_DISTANCE_UM of every point of the core (the distance rule of the
# spare plan), which takes 8 x 2 groups.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOK_DIR)/first_placement.tcl
export SPARE_AREA = $(CORE_AREA)
export SPARE_DISTANCE_UM = 16.67
export SPARE_GROUPS = 16
export SPARE_LOGIC_CELLS = inv0:INVx1_ASAP7_75t_R inv1:INVx1_ASAP7_75t_R buf0:BUFx2_ASAP7_75t_R \
  nand0:NAND2x1_ASAP7_75t_R nand1:NAND2x1_ASAP7_75t_R nor0:NOR2x1_ASAP7_75t_R nor1:NOR2x1_ASAP7_75t_R \
  ao0:AO21x1_ASAP7_75t_R oa0:OA211x2_ASAP7_75t_R xor0:XOR2x1_ASAP7_75t_R
export SPARE_TIE_LOW_CELL = TIELOx1_ASAP7_75t_R
export SPARE_TIE_HIGH_CELL = TIEHIx1_ASAP7_75t_R
export SPARE_GATE_CELL = ICGx1_ASAP7_75t_R
export SPARE_FLOP_CELL = SDFHx1_ASAP7_75t_R
export SPARE_CLOCK_GATE = u_tile_gate.u_icg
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
export POST_CTS_TCL = $(HOOK_DIR)/clock_tree_repair.tcl
# Row gates whose enables are within the slack below of a setup miss can
# take another cell (flow/prf_tile_r96/row_gates.tcl, as in release 1.4). The LVT gate draws
# 0.18 mW more in the block at every load, and with the recovery's wr_valid
# budget the RVT gates meet their enables' setup, so none is swapped.
export ROW_GATE_CELL =
export ROW_GATE_SLACK_PS = 30
# The tree above the gates (flow/prf_tile_spare/upper_tree.tcl), whose row
# gates the hooks count against the register count of the derivative's RTL
# and whose spare gates they count against SPARE_GROUPS.
export REGISTER_COUNT := $(shell sed -n 's/^ *parameter int NUM_PREGS = \([0-9]*\)$$/\1/p' $(flow_dir)/../build/r96/src/rtl/prf_tile.sv)
export UPPER_TREE_COLUMNS = 4
export UPPER_TREE_ROWS = 2
export UPPER_TREE_BUFFER = BUFx10_ASAP7_75t_R
export UPPER_TREE_SIZES = BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R
export UPPER_TREE_SPREAD_PS = 4
export UPPER_TREE_ROOT_BUFFER = BUFx16f_ASAP7_75t_R
export UPPER_TREE_GATE_CELL = ICGx3_ASAP7_75t_R
export LOWER_TREE_BUFFER = BUFx6f_ASAP7_75t_R
# A cell for the buffer below each row gate; empty keeps the tree builder's.
export LOWER_TREE_ROW_BUFFER =
export TILE_SDC_FILE := $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/route_layers.tcl
# Leakage recovery: after routing, LVT cells with at least the candidate
# slack go to RVT, and any path that falls below the floor gets its cells
# back (flow/prf_tile_r96/route_eco.tcl, as in release 1.4). Spare cells are
# RVT and never candidates. Cells on paths from and to the ports keep their
# flavour (a port floor of one period), so that the tile's interface timing,
# which the top reads from the tile's views, stays the flow's. The floor is
# above release 1.4's 20 ps: flat timing of the base at SS, which holds +31
# ps, reads the tile's inner paths as the flow does, and on the base's first
# fixed layouts an address-to-operand path in tile 4 read +26.6 ps there,
# the recovery's end in the flow (+36.2 ps at the tile's sign-off).
export RECOVERY_SETUP_FLOOR_PS = 34
export RECOVERY_PORT_FLOOR_PS = 1176
export RECOVERY_CANDIDATE_SLACK_PS = 20
