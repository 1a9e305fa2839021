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
