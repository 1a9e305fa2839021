include = "signoff/prf_tile.limits.toml"
design = "designs/prf_tile_r96.json"

# GOALS OF RELEASE 1.4
# Set before the derivative's first layout (doc/derivative-96.rst): the die
# that its synthesis gives by the floorplan's rules (106.272 x 42.39 um),
# release 1.3's setup and hold margins, and power in the sign-off's workload
# run below release 1.3's tile (3.568 mW). Idle and half-load ratios and the
# reference layout's full load are checks of the project's power table.
[[goal]]
figure = "die_area_um2"
max = 4505.0

[[goal]]
figure = "setup_slack_ns"
min = 0.011

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "power_mw"
max = 3.568

[files]
synth = "build/prf_tile_r96/synth/prf_tile.v"
def = "build/prf_tile_r96/final/prf_tile.def"
gds = "build/prf_tile_r96/final/prf_tile.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prf_tile_r96_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_tile_r96_shift.sdc"]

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
# The derivative's own checks on the tile, each planted with a fault in a
# copy of the build.
[[fault]]
name = "r96_tile_flop_one_gate"
build = "python3 tests/faults/skip_row_gate.py --netlist build/prf_tile_r96/final/prf_tile.v"
command = "make r96-measure-gating THREADS=4"
says = "flops with other than 2 gate levels: 1"
needs = ["build/prf_tile_r96/final/prf_tile.v", "build/prf_top_r96/final/prf_top.v"]

[[fault]]
name = "r96_tile_third_slvt"
build = "python3 tests/faults/slvt_cells.py --def build/prf_tile_r96/final/prf_tile.def"
command = "make r96-measure-slvt THREADS=4"
says = "limit 28% at every level: FAIL"
needs = ["build/prf_tile_r96/final/prf_tile.def", "build/prf_top_r96/final/prf_top.def"]

[[fault]]
name = "r96_tile_scan_inputs_swapped"
build = "python3 scripts/break_chain.py --netlist build/prf_tile_r96/final/prf_tile.v --chains build/prf_tile_r96/place/scan_chains.txt --chain 0 --position 100 --out build/prf_tile_r96/final/prf_tile.v"
command = "make r96-scan-shift THREADS=4"
says = "FAIL chain 0 has"
needs = ["build/prf_tile_r96/final/prf_tile.v", "build/prf_top_r96/final/prf_top.v", "build/prf_tile_r96/place/scan_chains.txt", "build/prf_top_r96/place/scan_chains.txt"]

# HAND-OFF VIEWS OF RELEASE 1.4
[[rebuilt]]
committed = "handoff/release-1.4/prf_tile.lef"
built = "build/handoff_r96/prf_tile.lef"

[[rebuilt]]
committed = "handoff/release-1.4/prf_tile_scan_chains.txt"
built = "build/handoff_r96/prf_tile_scan_chains.txt"

[[rebuilt]]
committed = "handoff/release-1.4/prf_tile_func.sdc"
built = "build/handoff_r96/prf_tile_func.sdc"

[[rebuilt]]
committed = "handoff/release-1.4/prf_tile_shift.sdc"
built = "build/handoff_r96/prf_tile_shift.sdc"
