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

# FAULTS
# The base's own checks on the tile, each planted in a copy of the build.
[[fault]]
name = "spare_tile_flop_above_gate"
build = "python3 tests/faults/spare_clock.py --netlist build/prf_tile_spare/final/prf_tile.v --group 7"
command = "make spare-measure-gating THREADS=4"
says = "prf_tile: 15 of 16 spare flops behind their own gate"
needs = ["build/prf_tile_spare/final/prf_tile.v", "build/prf_top_spare/final/prf_top.v"]

[[fault]]
name = "spare_tile_third_slvt"
build = "python3 tests/faults/slvt_cells.py --def build/prf_tile_spare/final/prf_tile.def"
command = "make spare-measure-slvt THREADS=4"
says = "limit 28% at every level: FAIL"
needs = ["build/prf_tile_spare/final/prf_tile.def", "build/prf_top_spare/final/prf_top.def"]

[[fault]]
name = "spare_tile_scan_inputs_swapped"
build = "python3 scripts/break_chain.py --netlist build/prf_tile_spare/final/prf_tile.v --chains build/prf_tile_spare/place/scan_chains.txt --chain 0 --position 100 --out build/prf_tile_spare/final/prf_tile.v"
command = "make spare-scan-shift THREADS=4"
says = "FAIL chain 0 has"
needs = ["build/prf_tile_spare/final/prf_tile.v", "build/prf_top_spare/final/prf_top.v", "build/prf_tile_spare/place/scan_chains.txt", "build/prf_top_spare/place/scan_chains.txt"]

[[fault]]
name = "spare_tile_group_moved"
build = "python3 tests/faults/move_spare_group.py --def build/prf_tile_spare/final/prf_tile.def --group 0 --dx 40"
command = "make spare-distance THREADS=4"
says = "(Manhattan) of a spare group's centre: FAIL"
needs = ["build/prf_tile_spare/final/prf_tile.def", "build/prf_top_spare/final/prf_top.def", "build/prf_tile_spare/synth/prf_tile.v", "build/prf_top_spare/synth/prf_top.v"]

[[fault]]
name = "spare_tile_flop_out_of_chain"
build = "sed -i '/ spare_g05_flop/d' build/prf_tile_spare/place/scan_chains.txt"
command = "make spare-lists THREADS=4"
says = "FAIL prf_tile: spare_g05_flop is in no chain"
needs = ["build/prf_tile_spare/final/prf_tile.def", "build/prf_tile_spare/final/prf_tile.v", "build/prf_tile_spare/place/scan_chains.txt", "build/prf_top_spare/final/prf_top.def", "build/prf_top_spare/final/prf_top.v", "build/prf_top_spare/place/scan_chains.txt"]
