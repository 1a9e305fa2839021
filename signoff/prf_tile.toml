include = "signoff/prf_tile.limits.toml"
design = "designs/prf_tile.json"

[files]
synth = "build/prf_tile/synth/prf_tile.v"
def = "build/prf_tile/final/prf_tile.def"
gds = "build/prf_tile/final/prf_tile.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prf_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_tile_shift.sdc"]

# PORT BUDGETS
[[timing.port]]                # controls from top flops, carried down the column to tile 0
name = ["tile_en", "meta", "rd_en", "rd_preg", "byp_sel", "opd_en", "res_int", "wr_en", "wr_preg"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]                # res_valid after the top's port buffer, reset gate and column trunk
name = ["wr_valid"]
modes = ["func"]
input_ns = [0.0, 0.780]

[[timing.port]]                # results from the top's west ports and port buffers
name = ["res_data"]
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]                # operands to the top's port buffers and east ports
name = ["opd_data"]
modes = ["func"]
output_ns = [0.0, 0.590]

[[timing.port]]                # scan ports at 40% of the period in either mode
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]                # the top's repeaters and port buffers, as at the top's ports
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after the floorplan, so the RTL ties scan_out low"

[power]
workload = "test=workload,seed=1"

# FAULTS
# The tile's own checks, each planted with a fault in a copy of the build.
# The make calls mark the layout files that they read as old (-o), so that
# no stage of the flow can run in the copy.
[[fault]]
name = "tile_flop_one_gate"
build = "python3 tests/faults/skip_row_gate.py --netlist build/prf_tile/final/prf_tile.v"
command = "make measure-gating THREADS=4 GATING_TILE=build/prf_tile/final/prf_tile.v GATING_TOP=build/prf_top/final/prf_top.v"
says = "flops with other than 2 gate levels: 1"
needs = ["build/prf_tile/final/prf_tile.v", "build/prf_top/final/prf_top.v"]

[[fault]]
name = "tile_third_slvt"
build = "python3 tests/faults/slvt_cells.py --def build/prf_tile/final/prf_tile.def"
command = "make measure-slvt THREADS=4 SLVT_LAYOUTS='build/prf_tile/final/prf_tile.def build/prf_top/final/prf_top.def'"
says = "limit 28% at every level: FAIL"
needs = ["build/prf_tile/final/prf_tile.def", "build/prf_top/final/prf_top.def"]

[[fault]]
name = "tile_scan_inputs_swapped"
build = "sh tests/faults/swap_scan_inputs.sh prf_tile 0"
command = "make scan-shift THREADS=4 -o build/prf_tile/place/prf_tile.v"
says = "FAIL chain 0 has"
needs = ["build/prf_tile/place/prf_tile.v"]

# HAND-OFF VIEWS
[[rebuilt]]
committed = "handoff/prf_tile.lef"
built = "build/handoff/prf_tile.lef"

[[rebuilt]]
committed = "handoff/prf_tile_scan_chains.txt"
built = "build/handoff/prf_tile_scan_chains.txt"

[[rebuilt]]
committed = "handoff/prf_tile_func.sdc"
built = "build/handoff/prf_tile_func.sdc"

[[rebuilt]]
committed = "handoff/prf_tile_shift.sdc"
built = "build/handoff/prf_tile_shift.sdc"
