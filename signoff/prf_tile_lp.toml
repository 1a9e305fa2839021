include = "signoff/prf_tile.limits.toml"
design = "designs/prf_tile_lp.json"

# GOALS OF THE POWER RECOVERY (RELEASE 1.3)
# Set before the recovery's first release layout (doc/power-recovery.rst,
# section Goals): at most half of release 1.1's setup margin at the tile
# (+22.3 ps) given away, hold at least +5 ps, and the tile's power in the
# sign-off's workload run no higher than release 1.1's (3.598 mW). The
# ratios and half-load figures are checks of the project's power report.
[[goal]]
figure = "setup_slack_ns"
min = 0.011

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "power_mw"
max = 3.598

[files]
synth = "build/prf_tile_lp/synth/prf_tile.v"
def = "build/prf_tile_lp/final/prf_tile.def"
gds = "build/prf_tile_lp/final/prf_tile.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prf_tile_lp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_tile_lp_shift.sdc"]

# PORT BUDGETS
[[timing.port]]                # controls from top flops, carried down the column to tile 0
name = ["tile_en", "meta", "rd_en", "rd_preg", "byp_sel", "opd_en", "res_int", "wr_en", "wr_preg"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]                # res_valid after the top's port buffer, reset gate and column trunk, measured at 698 ps in flat timing
name = ["wr_valid"]
modes = ["func"]
input_ns = [0.0, 0.720]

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
# The recovery's own checks on the tile, each planted with a fault in a copy
# of the build.
[[fault]]
name = "lp_tile_flop_one_gate"
build = "python3 tests/faults/skip_row_gate.py --netlist build/prf_tile_lp/final/prf_tile.v"
command = "make lp-measure-gating THREADS=4"
says = "flops with other than 2 gate levels: 1"
needs = ["build/prf_tile_lp/final/prf_tile.v", "build/prf_top_lp/final/prf_top.v"]

[[fault]]
name = "lp_tile_third_slvt"
build = "python3 tests/faults/slvt_cells.py --def build/prf_tile_lp/final/prf_tile.def"
command = "make lp-measure-slvt THREADS=4"
says = "limit 28% at every level: FAIL"
needs = ["build/prf_tile_lp/final/prf_tile.def", "build/prf_top_lp/final/prf_top.def"]

[[fault]]
name = "lp_tile_scan_inputs_swapped"
build = "python3 scripts/break_chain.py --netlist build/prf_tile_lp/final/prf_tile.v --chains build/prf_tile_lp/place/scan_chains.txt --chain 0 --position 100 --out build/prf_tile_lp/final/prf_tile.v"
command = "make lp-scan-shift THREADS=4"
says = "FAIL chain 0 has"
needs = ["build/prf_tile_lp/final/prf_tile.v", "build/prf_top_lp/final/prf_top.v", "build/prf_tile_lp/place/scan_chains.txt", "build/prf_top_lp/place/scan_chains.txt"]

# HAND-OFF VIEWS OF RELEASE 1.3
[[rebuilt]]
committed = "handoff/release-1.3/prf_tile.lef"
built = "build/handoff_lp/prf_tile.lef"

[[rebuilt]]
committed = "handoff/release-1.3/prf_tile_scan_chains.txt"
built = "build/handoff_lp/prf_tile_scan_chains.txt"

[[rebuilt]]
committed = "handoff/release-1.3/prf_tile_func.sdc"
built = "build/handoff_lp/prf_tile_func.sdc"

[[rebuilt]]
committed = "handoff/release-1.3/prf_tile_shift.sdc"
built = "build/handoff_lp/prf_tile_shift.sdc"
