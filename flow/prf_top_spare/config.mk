export DESIGN_NAME = prf_top
export DESIGN_NICKNAME = prf_top_spare
export PLATFORM = asap7

flow_dir := $(abspath $(dir $(DESIGN_CONFIG))..)
level_dir := $(flow_dir)/prf_top
hook_dir := $(flow_dir)/prf_top_spare
export FLOW_DIR_SPARES = $(flow_dir)

# TILE VIEWS
# The views of the hardened tile. A run before the tile's own views exist
# passes TILE_VIEWS on the command line.
TILE_VIEWS ?= $(abspath $(WORK_HOME)/../prf_tile_spare/views)
export TILE_LEF = $(abspath $(TILE_VIEWS)/prf_tile.lef)
export TILE_SLOW_LIB = $(abspath $(TILE_VIEWS)/prf_tile_slow.lib)
export TILE_FAST_LIB = $(abspath $(TILE_VIEWS)/prf_tile_fast.lib)
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_GDS = $(abspath $(WORK_HOME)/../prf_tile_spare/final/prf_tile.gds)

# LIBRARIES AND CORNERS
# RVT comes first, so flops, clock buffers and ties are RVT and LVT serves the late paths.
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB)
export ADDITIONAL_LIBS = $(TILE_SLOW_LIB)

# DFFHQx4 has no scan twin. The platform sets this list later, so it is overridden.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# CONSTRAINTS
# scan_en stays free in the flow, so that shift paths get hold repair too.
export SCAN_EN_FREE = 1

# FLOORPLAN
# The outline, the tile column and the bump array come from the synthesized
# netlist and the tile's LEF, so the file is missing until the floorplan step
# writes it, and the floorplan then stops.
-include $(WORK_HOME)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(level_dir)/pins.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(level_dir)/tiles.tcl
export POST_MACRO_PLACE_TCL = $(level_dir)/control_region.tcl
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export POST_TAPCELL_TCL = $(level_dir)/port_buffers.tcl
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R
export PDN_TCL = $(level_dir)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The data ports have their own buffers in the strips beside the column.
export DONT_BUFFER_PORTS = 1
# Spare groups are added after the first placement and before the chains
# are stitched (flow/prf_top_spare/first_placement.tcl), on a grid over the
# control region, where every cell of the synthesized top is placed. A
# group lies within SPARE_DISTANCE_UM of every point of the region (the
# distance rule of the spare plan), which takes 11 x 1 groups. The groups
# are shared between clk and fab_clk in proportion to their flops, and the
# fabric's are those nearest the centre of its flops, beside the AHB slave.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(hook_dir)/first_placement.tcl
export SPARE_AREA = $(CONTROL_REGION)
export SPARE_DISTANCE_UM = 16.67
export SPARE_GROUPS = 11
export SPARE_LOGIC_CELLS = inv0:INVx1_ASAP7_75t_R inv1:INVx1_ASAP7_75t_R buf0:BUFx2_ASAP7_75t_R \
  nand0:NAND2x1_ASAP7_75t_R nand1:NAND2x1_ASAP7_75t_R nor0:NOR2x1_ASAP7_75t_R nor1:NOR2x1_ASAP7_75t_R \
  ao0:AO21x1_ASAP7_75t_R oa0:OA211x2_ASAP7_75t_R xor0:XOR2x1_ASAP7_75t_R
export SPARE_TIE_LOW_CELL = TIELOx1_ASAP7_75t_R
export SPARE_TIE_HIGH_CELL = TIEHIx1_ASAP7_75t_R
export SPARE_GATE_CELL = ICGx1_ASAP7_75t_R
export SPARE_FLOP_CELL = SDFHx1_ASAP7_75t_R
export SPARE_CLOCK_GATE =
export SCAN_CORE_CHAINS = 32 33 34 35
export SCAN_FABRIC_CHAINS = 36 37
# Every other port gets a buffer at its pin once the cells are placed.
export POST_GLOBAL_PLACE_TCL = $(level_dir)/control_ports.tcl
export CONTROL_PORT_BUFFER_CELL = BUFx4_ASAP7_75t_R
# The trunks to the tiles are buffered again on M6 and M7 before the flow's
# own repair, and setup is repaired once the cells are legal.
export PRE_RESIZE_TCL = $(level_dir)/trunks.tcl
export TRUNK_ROUTING_TCL = $(abspath $(flow_dir)/../tools/hooks/trunk_layers.tcl)
export TRUNK_LAYERS = M6-M7
export POST_DETAIL_PLACE_TCL = $(level_dir)/place_repair.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The free area counts the channels and strips, which puts the stock lower
# bound near 0.12, so the density is set outright for the control region.
export PLACE_DENSITY = 0.65

# CLOCK TREE
# The tree builder balances the tiles' clock pins against the top's flops
# with the insertion that the tile's Liberty gives. The SDC is read again
# after the tree, which moves the port delays onto the mean arrival, and only
# then is timing repaired.
# Skew is bounded, or the builder spends it on the data paths and the port
# registers leave the window around the mean arrival.
export CTS_ARGS = -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(hook_dir)/cts_repair.tcl
export TOP_SDC = $(abspath $(flow_dir)/../constraints/prf_top_r96_func.sdc)
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 5
# The block's mean clock arrival at FF lies 5.8 ps before the top's own. With
# the margin above, 12 ps leaves the block's inputs the tile's own hold margin.
export PORT_HOLD_OFFSET = 12

# ROUTING
# After routing, the RVT buffers of the input paths into the tiles below
# PORT_SETUP_TARGET_PS take their LVT twin unless hold then falls below its
# margin (flow/prf_top_spare/route_eco.tcl). In the base's first layouts
# these paths set the worst setup (+18.95 to +29.55 ps in the flow), with
# hold buffers that the repair after the tree had put in and that routing
# left 15 to 23 ps above the margin at FF.
export PORT_SETUP_TARGET_PS = 45

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(level_dir)/final_rc.tcl
