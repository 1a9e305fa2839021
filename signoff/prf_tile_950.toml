include = "signoff/prf_tile.limits.toml"
design = "designs/prf_tile_950.json"

# GOALS OF THE 950 MHZ GRADE
# Set before the grade's first layout. Setup and hold at that period, in
# every mode at SS and FF, are the sign-off's own checks.
[[goal]]
figure = "period_ns"
max = 1.052

[files]
synth = "build/prf_tile_950/synth/prf_tile.v"
def = "build/prf_tile_950/final/prf_tile.def"
gds = "build/prf_tile_950/final/prf_tile.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prf_tile_950_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_tile_950_shift.sdc"]

# PORT BUDGETS
[[timing.port]]                # controls from top flops, carried down the column to tile 0
name = ["tile_en", "meta", "rd_en", "rd_preg", "byp_sel", "opd_en", "res_int", "wr_en", "wr_preg"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]                # res_valid after the top's port buffer, reset gate and column trunk
name = ["wr_valid"]
modes = ["func"]
input_ns = [0.0, 0.700]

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
# The grade's own checks on the tile, each planted with a fault in a copy of
# the build.
[[fault]]
name = "grade_tile_flop_one_gate"
build = "python3 tests/faults/skip_row_gate.py --netlist build/prf_tile_950/final/prf_tile.v"
command = "make grade-measure-gating THREADS=4"
says = "flops with other than 2 gate levels: 1"
needs = ["build/prf_tile_950/final/prf_tile.v", "build/prf_top_950/final/prf_top.v"]

[[fault]]
name = "grade_tile_third_slvt"
build = "python3 tests/faults/slvt_cells.py --def build/prf_tile_950/final/prf_tile.def"
command = "make grade-measure-slvt THREADS=4"
says = "limit 28% at every level: FAIL"
needs = ["build/prf_tile_950/final/prf_tile.def", "build/prf_top_950/final/prf_top.def"]

[[fault]]
name = "grade_tile_slvt_leakage"
build = "python3 tests/faults/slvt_cells.py --def build/prf_tile_950/final/prf_tile.def --every 8"
command = "make grade-measure-slvt THREADS=4"
says = "limit 1.46 mW: FAIL"
needs = ["build/prf_tile_950/final/prf_tile.def", "build/prf_top_950/final/prf_top.def"]

[[fault]]
name = "grade_tile_scan_inputs_swapped"
build = "python3 scripts/break_chain.py --netlist build/prf_tile_950/final/prf_tile.v --chains build/prf_tile_950/place/scan_chains.txt --chain 0 --position 100 --out build/prf_tile_950/final/prf_tile.v"
command = "make grade-scan-shift THREADS=4"
says = "FAIL chain 0 has"
needs = ["build/prf_tile_950/final/prf_tile.v", "build/prf_top_950/final/prf_top.v", "build/prf_tile_950/place/scan_chains.txt", "build/prf_top_950/place/scan_chains.txt"]

# HAND-OFF VIEWS OF RELEASE 1.2
[[rebuilt]]
committed = "handoff/release-1.2/prf_tile.lef"
built = "build/handoff_950/prf_tile.lef"

[[rebuilt]]
committed = "handoff/release-1.2/prf_tile_scan_chains.txt"
built = "build/handoff_950/prf_tile_scan_chains.txt"

[[rebuilt]]
committed = "handoff/release-1.2/prf_tile_func.sdc"
built = "build/handoff_950/prf_tile_func.sdc"

[[rebuilt]]
committed = "handoff/release-1.2/prf_tile_shift.sdc"
built = "build/handoff_950/prf_tile_shift.sdc"
