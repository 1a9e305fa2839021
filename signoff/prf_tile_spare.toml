include = "signoff/prf_tile.limits.toml"
design = "designs/prf_tile_spare.json"

# GOALS OF THE BASE
# Release 1.4's, set before the base's first layout (Engineering change 2
# on spare cells, section Spare plan): its die, setup and hold margins, and power in the
# sign-off's workload run below release 1.3's. The spares' own power and
# the base's full load against release 1.4's reference are checks of the
# project's power table.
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
synth = "build/prf_tile_spare/synth/prf_tile.v"
def = "build/prf_tile_spare/final/prf_tile.def"
gds = "build/prf_tile_spare/final/prf_tile.gds"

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
