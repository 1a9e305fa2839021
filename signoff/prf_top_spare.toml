include = "signoff/prf_top.limits.toml"
design = "designs/prf_top_spare.json"

[files]
synth = "build/prf_top_spare/synth/prf_top.v"
def = "build/prf_top_spare/final/prf_top.def"
gds = "build/prf_top_spare/final/prf_top.gds"

# GOALS OF THE BASE
# Release 1.4's, set before the base's first layout (Engineering change 2
# on spare cells, section Spare plan): its die, setup and hold margins, and power in the
# sign-off's workload run below release 1.3's. The spares' own power and
# the base's full load against release 1.4's reference are checks of the
# project's power table.
[[goal]]
figure = "die_area_um2"
max = 48684.0

[[goal]]
figure = "setup_slack_ns"
min = 0.035

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "power_mw"
max = 33.048

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prf_top_r96_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_top_r96_shift.sdc"]

# TILES
[[macro]]
name = "prf_tile"
lef = "build/prf_tile_spare/views/prf_tile.lef"
gds = "build/prf_tile_spare/final/prf_tile.gds"
lib = { slow = "build/prf_tile_spare/views/prf_tile_slow.lib", typical = "build/prf_tile_spare/views/prf_tile_typical.lib", fast = "build/prf_tile_spare/views/prf_tile_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after the floorplan, so the RTL ties scan_out low"

# UNREAD AHB INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[31]", "ahb_hwdata[30]", "ahb_hwdata[29]", "ahb_hwdata[28]", "ahb_hwdata[27]", "ahb_hwdata[26]", "ahb_hwdata[25]", "ahb_hwdata[24]", "ahb_hwdata[23]", "ahb_hwdata[22]", "ahb_hwdata[21]", "ahb_hwdata[20]", "ahb_hwdata[19]", "ahb_hwdata[18]", "ahb_hwdata[17]", "ahb_hwdata[16]", "ahb_hwdata[15]", "ahb_hwdata[14]", "ahb_hwdata[13]", "ahb_hwdata[12]", "ahb_hwdata[11]", "ahb_hwdata[10]", "ahb_hwdata[9]", "ahb_hwdata[8]", "ahb_hwdata[7]", "ahb_hwdata[6]", "ahb_hwdata[5]", "ahb_hwdata[4]", "ahb_hwdata[3]", "ahb_hwdata[2]", "ahb_hwdata[1]"]
reason = "every access is a word access, so the byte address and size are not decoded; NONSEQ and SEQ are told apart from IDLE and BUSY by htrans[1] alone; CONTROL holds one bit, so only hwdata[0] is written"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.gate_force"]
to = ["u_gate_control.u_force_sync.stage1"]
reason = "CONTROL.GATE_FORCE reaches the tile gate control through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request"]
to = ["u_snapshot_core.u_request_sync.stage1"]
reason = "snapshot request toggle, cleared by the fabric reset once it is synchronized"

[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot_core.ack"]
to = ["u_ahb_slave.u_ack_sync.stage1"]
reason = "snapshot acknowledge toggle, cleared by the fabric reset"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot_core.g_hold[*].hold_q", "u_snapshot_core.ack_core_reset"]
reason = "the counter copy and its core-in-reset bit are held from before the acknowledge toggles, and the fabric side takes them only once the synchronized acknowledge matches the request"

[[crossing]]
scheme = "reset"
from = ["core_reset"]
to = ["u_ahb_slave.u_status_sync.stage1"]
modes = ["func"]
reason = "the registered core reset reaches STATUS.CORE_RESET through two fabric flops"

[[crossing]]
scheme = "reset"
from = ["fab_reset"]
to = ["u_snapshot_core.u_reset_sync.stage1"]
modes = ["func"]
reason = "the registered fabric reset resets the core side of the snapshot handshake through two core flops"

# POWER
# The bump array comes from flow/bumps.py with the die of the derivative's floorplan, 120.528 x 403.92 um.
[power]
workload = "test=workload,seed=1"
sources.VDD = [["M9", 24.327, 15.960], ["M9", 24.327, 19.627], ["M9", 24.327, 23.293], ["M9", 24.327, 26.960], ["M9", 24.327, 30.627], ["M9", 24.327, 34.293], ["M9", 24.327, 37.960], ["M9", 30.577, 15.960], ["M9", 30.577, 19.627], ["M9", 30.577, 23.293], ["M9", 30.577, 26.960], ["M9", 30.577, 30.627], ["M9", 30.577, 34.293], ["M9", 30.577, 37.960], ["M9", 36.827, 15.960], ["M9", 36.827, 19.627], ["M9", 36.827, 23.293], ["M9", 36.827, 26.960], ["M9", 36.827, 30.627], ["M9", 36.827, 34.293], ["M9", 36.827, 37.960], ["M9", 43.077, 15.960], ["M9", 43.077, 19.627], ["M9", 43.077, 23.293], ["M9", 43.077, 26.960], ["M9", 43.077, 30.627], ["M9", 43.077, 34.293], ["M9", 43.077, 37.960], ["M9", 24.327, 115.960], ["M9", 24.327, 119.627], ["M9", 24.327, 123.293], ["M9", 24.327, 126.960], ["M9", 24.327, 130.627], ["M9", 24.327, 134.293], ["M9", 24.327, 137.960], ["M9", 30.577, 115.960], ["M9", 30.577, 119.627], ["M9", 30.577, 123.293], ["M9", 30.577, 126.960], ["M9", 30.577, 130.627], ["M9", 30.577, 134.293], ["M9", 30.577, 137.960], ["M9", 36.827, 115.960], ["M9", 36.827, 119.627], ["M9", 36.827, 123.293], ["M9", 36.827, 126.960], ["M9", 36.827, 130.627], ["M9", 36.827, 134.293], ["M9", 36.827, 137.960], ["M9", 43.077, 115.960], ["M9", 43.077, 119.627], ["M9", 43.077, 123.293], ["M9", 43.077, 126.960], ["M9", 43.077, 130.627], ["M9", 43.077, 134.293], ["M9", 43.077, 137.960], ["M9", 24.327, 215.960], ["M9", 24.327, 219.627], ["M9", 24.327, 223.293], ["M9", 24.327, 226.960], ["M9", 24.327, 230.627], ["M9", 24.327, 234.293], ["M9", 24.327, 237.960], ["M9", 30.577, 215.960], ["M9", 30.577, 219.627], ["M9", 30.577, 223.293], ["M9", 30.577, 226.960], ["M9", 30.577, 230.627], ["M9", 30.577, 234.293], ["M9", 30.577, 237.960], ["M9", 36.827, 215.960], ["M9", 36.827, 219.627], ["M9", 36.827, 223.293], ["M9", 36.827, 226.960], ["M9", 36.827, 230.627], ["M9", 36.827, 234.293], ["M9", 36.827, 237.960], ["M9", 43.077, 215.960], ["M9", 43.077, 219.627], ["M9", 43.077, 223.293], ["M9", 43.077, 226.960], ["M9", 43.077, 230.627], ["M9", 43.077, 234.293], ["M9", 43.077, 237.960], ["M9", 24.327, 315.960], ["M9", 24.327, 319.627], ["M9", 24.327, 323.293], ["M9", 24.327, 326.960], ["M9", 24.327, 330.627], ["M9", 24.327, 334.293], ["M9", 24.327, 337.960], ["M9", 30.577, 315.960], ["M9", 30.577, 319.627], ["M9", 30.577, 323.293], ["M9", 30.577, 326.960], ["M9", 30.577, 330.627], ["M9", 30.577, 334.293], ["M9", 30.577, 337.960], ["M9", 36.827, 315.960], ["M9", 36.827, 319.627], ["M9", 36.827, 323.293], ["M9", 36.827, 326.960], ["M9", 36.827, 330.627], ["M9", 36.827, 334.293], ["M9", 36.827, 337.960], ["M9", 43.077, 315.960], ["M9", 43.077, 319.627], ["M9", 43.077, 323.293], ["M9", 43.077, 326.960], ["M9", 43.077, 330.627], ["M9", 43.077, 334.293], ["M9", 43.077, 337.960], ["M9", 74.327, 65.960], ["M9", 74.327, 69.627], ["M9", 74.327, 73.293], ["M9", 74.327, 76.960], ["M9", 74.327, 80.627], ["M9", 74.327, 84.293], ["M9", 74.327, 87.960], ["M9", 80.577, 65.960], ["M9", 80.577, 69.627], ["M9", 80.577, 73.293], ["M9", 80.577, 76.960], ["M9", 80.577, 80.627], ["M9", 80.577, 84.293], ["M9", 80.577, 87.960], ["M9", 86.827, 65.960], ["M9", 86.827, 69.627], ["M9", 86.827, 73.293], ["M9", 86.827, 76.960], ["M9", 86.827, 80.627], ["M9", 86.827, 84.293], ["M9", 86.827, 87.960], ["M9", 93.077, 65.960], ["M9", 93.077, 69.627], ["M9", 93.077, 73.293], ["M9", 93.077, 76.960], ["M9", 93.077, 80.627], ["M9", 93.077, 84.293], ["M9", 93.077, 87.960], ["M9", 74.327, 165.960], ["M9", 74.327, 169.627], ["M9", 74.327, 173.293], ["M9", 74.327, 176.960], ["M9", 74.327, 180.627], ["M9", 74.327, 184.293], ["M9", 74.327, 187.960], ["M9", 80.577, 165.960], ["M9", 80.577, 169.627], ["M9", 80.577, 173.293], ["M9", 80.577, 176.960], ["M9", 80.577, 180.627], ["M9", 80.577, 184.293], ["M9", 80.577, 187.960], ["M9", 86.827, 165.960], ["M9", 86.827, 169.627], ["M9", 86.827, 173.293], ["M9", 86.827, 176.960], ["M9", 86.827, 180.627], ["M9", 86.827, 184.293], ["M9", 86.827, 187.960], ["M9", 93.077, 165.960], ["M9", 93.077, 169.627], ["M9", 93.077, 173.293], ["M9", 93.077, 176.960], ["M9", 93.077, 180.627], ["M9", 93.077, 184.293], ["M9", 93.077, 187.960], ["M9", 74.327, 265.960], ["M9", 74.327, 269.627], ["M9", 74.327, 273.293], ["M9", 74.327, 276.960], ["M9", 74.327, 280.627], ["M9", 74.327, 284.293], ["M9", 74.327, 287.960], ["M9", 80.577, 265.960], ["M9", 80.577, 269.627], ["M9", 80.577, 273.293], ["M9", 80.577, 276.960], ["M9", 80.577, 280.627], ["M9", 80.577, 284.293], ["M9", 80.577, 287.960], ["M9", 86.827, 265.960], ["M9", 86.827, 269.627], ["M9", 86.827, 273.293], ["M9", 86.827, 276.960], ["M9", 86.827, 280.627], ["M9", 86.827, 284.293], ["M9", 86.827, 287.960], ["M9", 93.077, 265.960], ["M9", 93.077, 269.627], ["M9", 93.077, 273.293], ["M9", 93.077, 276.960], ["M9", 93.077, 280.627], ["M9", 93.077, 284.293], ["M9", 93.077, 287.960], ["M9", 74.327, 365.960], ["M9", 74.327, 369.627], ["M9", 74.327, 373.293], ["M9", 74.327, 376.960], ["M9", 74.327, 380.627], ["M9", 74.327, 384.293], ["M9", 74.327, 387.960], ["M9", 80.577, 365.960], ["M9", 80.577, 369.627], ["M9", 80.577, 373.293], ["M9", 80.577, 376.960], ["M9", 80.577, 380.627], ["M9", 80.577, 384.293], ["M9", 80.577, 387.960], ["M9", 86.827, 365.960], ["M9", 86.827, 369.627], ["M9", 86.827, 373.293], ["M9", 86.827, 376.960], ["M9", 86.827, 380.627], ["M9", 86.827, 384.293], ["M9", 86.827, 387.960], ["M9", 93.077, 365.960], ["M9", 93.077, 369.627], ["M9", 93.077, 373.293], ["M9", 93.077, 376.960], ["M9", 93.077, 380.627], ["M9", 93.077, 384.293], ["M9", 93.077, 387.960]]
sources.VSS = [["M9", 27.452, 65.960], ["M9", 27.452, 69.627], ["M9", 27.452, 73.293], ["M9", 27.452, 76.960], ["M9", 27.452, 80.627], ["M9", 27.452, 84.293], ["M9", 27.452, 87.960], ["M9", 33.702, 65.960], ["M9", 33.702, 69.627], ["M9", 33.702, 73.293], ["M9", 33.702, 76.960], ["M9", 33.702, 80.627], ["M9", 33.702, 84.293], ["M9", 33.702, 87.960], ["M9", 39.952, 65.960], ["M9", 39.952, 69.627], ["M9", 39.952, 73.293], ["M9", 39.952, 76.960], ["M9", 39.952, 80.627], ["M9", 39.952, 84.293], ["M9", 39.952, 87.960], ["M9", 46.202, 65.960], ["M9", 46.202, 69.627], ["M9", 46.202, 73.293], ["M9", 46.202, 76.960], ["M9", 46.202, 80.627], ["M9", 46.202, 84.293], ["M9", 46.202, 87.960], ["M9", 27.452, 165.960], ["M9", 27.452, 169.627], ["M9", 27.452, 173.293], ["M9", 27.452, 176.960], ["M9", 27.452, 180.627], ["M9", 27.452, 184.293], ["M9", 27.452, 187.960], ["M9", 33.702, 165.960], ["M9", 33.702, 169.627], ["M9", 33.702, 173.293], ["M9", 33.702, 176.960], ["M9", 33.702, 180.627], ["M9", 33.702, 184.293], ["M9", 33.702, 187.960], ["M9", 39.952, 165.960], ["M9", 39.952, 169.627], ["M9", 39.952, 173.293], ["M9", 39.952, 176.960], ["M9", 39.952, 180.627], ["M9", 39.952, 184.293], ["M9", 39.952, 187.960], ["M9", 46.202, 165.960], ["M9", 46.202, 169.627], ["M9", 46.202, 173.293], ["M9", 46.202, 176.960], ["M9", 46.202, 180.627], ["M9", 46.202, 184.293], ["M9", 46.202, 187.960], ["M9", 27.452, 265.960], ["M9", 27.452, 269.627], ["M9", 27.452, 273.293], ["M9", 27.452, 276.960], ["M9", 27.452, 280.627], ["M9", 27.452, 284.293], ["M9", 27.452, 287.960], ["M9", 33.702, 265.960], ["M9", 33.702, 269.627], ["M9", 33.702, 273.293], ["M9", 33.702, 276.960], ["M9", 33.702, 280.627], ["M9", 33.702, 284.293], ["M9", 33.702, 287.960], ["M9", 39.952, 265.960], ["M9", 39.952, 269.627], ["M9", 39.952, 273.293], ["M9", 39.952, 276.960], ["M9", 39.952, 280.627], ["M9", 39.952, 284.293], ["M9", 39.952, 287.960], ["M9", 46.202, 265.960], ["M9", 46.202, 269.627], ["M9", 46.202, 273.293], ["M9", 46.202, 276.960], ["M9", 46.202, 280.627], ["M9", 46.202, 284.293], ["M9", 46.202, 287.960], ["M9", 27.452, 365.960], ["M9", 27.452, 369.627], ["M9", 27.452, 373.293], ["M9", 27.452, 376.960], ["M9", 27.452, 380.627], ["M9", 27.452, 384.293], ["M9", 27.452, 387.960], ["M9", 33.702, 365.960], ["M9", 33.702, 369.627], ["M9", 33.702, 373.293], ["M9", 33.702, 376.960], ["M9", 33.702, 380.627], ["M9", 33.702, 384.293], ["M9", 33.702, 387.960], ["M9", 39.952, 365.960], ["M9", 39.952, 369.627], ["M9", 39.952, 373.293], ["M9", 39.952, 376.960], ["M9", 39.952, 380.627], ["M9", 39.952, 384.293], ["M9", 39.952, 387.960], ["M9", 46.202, 365.960], ["M9", 46.202, 369.627], ["M9", 46.202, 373.293], ["M9", 46.202, 376.960], ["M9", 46.202, 380.627], ["M9", 46.202, 384.293], ["M9", 46.202, 387.960], ["M9", 77.452, 15.960], ["M9", 77.452, 19.627], ["M9", 77.452, 23.293], ["M9", 77.452, 26.960], ["M9", 77.452, 30.627], ["M9", 77.452, 34.293], ["M9", 77.452, 37.960], ["M9", 83.702, 15.960], ["M9", 83.702, 19.627], ["M9", 83.702, 23.293], ["M9", 83.702, 26.960], ["M9", 83.702, 30.627], ["M9", 83.702, 34.293], ["M9", 83.702, 37.960], ["M9", 89.952, 15.960], ["M9", 89.952, 19.627], ["M9", 89.952, 23.293], ["M9", 89.952, 26.960], ["M9", 89.952, 30.627], ["M9", 89.952, 34.293], ["M9", 89.952, 37.960], ["M9", 96.202, 15.960], ["M9", 96.202, 19.627], ["M9", 96.202, 23.293], ["M9", 96.202, 26.960], ["M9", 96.202, 30.627], ["M9", 96.202, 34.293], ["M9", 96.202, 37.960], ["M9", 77.452, 115.960], ["M9", 77.452, 119.627], ["M9", 77.452, 123.293], ["M9", 77.452, 126.960], ["M9", 77.452, 130.627], ["M9", 77.452, 134.293], ["M9", 77.452, 137.960], ["M9", 83.702, 115.960], ["M9", 83.702, 119.627], ["M9", 83.702, 123.293], ["M9", 83.702, 126.960], ["M9", 83.702, 130.627], ["M9", 83.702, 134.293], ["M9", 83.702, 137.960], ["M9", 89.952, 115.960], ["M9", 89.952, 119.627], ["M9", 89.952, 123.293], ["M9", 89.952, 126.960], ["M9", 89.952, 130.627], ["M9", 89.952, 134.293], ["M9", 89.952, 137.960], ["M9", 96.202, 115.960], ["M9", 96.202, 119.627], ["M9", 96.202, 123.293], ["M9", 96.202, 126.960], ["M9", 96.202, 130.627], ["M9", 96.202, 134.293], ["M9", 96.202, 137.960], ["M9", 77.452, 215.960], ["M9", 77.452, 219.627], ["M9", 77.452, 223.293], ["M9", 77.452, 226.960], ["M9", 77.452, 230.627], ["M9", 77.452, 234.293], ["M9", 77.452, 237.960], ["M9", 83.702, 215.960], ["M9", 83.702, 219.627], ["M9", 83.702, 223.293], ["M9", 83.702, 226.960], ["M9", 83.702, 230.627], ["M9", 83.702, 234.293], ["M9", 83.702, 237.960], ["M9", 89.952, 215.960], ["M9", 89.952, 219.627], ["M9", 89.952, 223.293], ["M9", 89.952, 226.960], ["M9", 89.952, 230.627], ["M9", 89.952, 234.293], ["M9", 89.952, 237.960], ["M9", 96.202, 215.960], ["M9", 96.202, 219.627], ["M9", 96.202, 223.293], ["M9", 96.202, 226.960], ["M9", 96.202, 230.627], ["M9", 96.202, 234.293], ["M9", 96.202, 237.960], ["M9", 77.452, 315.960], ["M9", 77.452, 319.627], ["M9", 77.452, 323.293], ["M9", 77.452, 326.960], ["M9", 77.452, 330.627], ["M9", 77.452, 334.293], ["M9", 77.452, 337.960], ["M9", 83.702, 315.960], ["M9", 83.702, 319.627], ["M9", 83.702, 323.293], ["M9", 83.702, 326.960], ["M9", 83.702, 330.627], ["M9", 83.702, 334.293], ["M9", 83.702, 337.960], ["M9", 89.952, 315.960], ["M9", 89.952, 319.627], ["M9", 89.952, 323.293], ["M9", 89.952, 326.960], ["M9", 89.952, 330.627], ["M9", 89.952, 334.293], ["M9", 89.952, 337.960], ["M9", 96.202, 315.960], ["M9", 96.202, 319.627], ["M9", 96.202, 323.293], ["M9", 96.202, 326.960], ["M9", 96.202, 330.627], ["M9", 96.202, 334.293], ["M9", 96.202, 337.960]]

# FAULTS
# The base's own checks on the block, each planted in a copy of the build.
[[fault]]
name = "spare_top_chain_inputs_swapped"
build = "python3 scripts/break_chain.py --netlist build/prf_top_spare/final/prf_top.v --chains build/prf_top_spare/place/scan_chains.txt --chain 32 --position 100 --out build/prf_top_spare/final/prf_top.v"
command = "make spare-check-top-chains THREADS=4"
says = "chain 32 breaks at position 100"
needs = ["build/prf_top_spare/final/prf_top.v", "build/prf_top_spare/place/scan_chains.txt"]

[[fault]]
name = "spare_top_scan_inputs_swapped"
build = "python3 scripts/break_chain.py --netlist build/prf_top_spare/final/prf_top.v --chains build/prf_top_spare/place/scan_chains.txt --chain 32 --position 100 --out build/prf_top_spare/final/prf_top.v"
command = "make spare-scan-shift THREADS=4"
says = "FAIL chain 32 has"
needs = ["build/prf_tile_spare/final/prf_tile.v", "build/prf_top_spare/final/prf_top.v", "build/prf_tile_spare/place/scan_chains.txt", "build/prf_top_spare/place/scan_chains.txt"]

[[fault]]
name = "spare_top_flop_ungated"
build = "python3 tests/faults/spare_clock.py --netlist build/prf_top_spare/final/prf_top.v --group 2"
command = "make spare-measure-gating THREADS=4"
says = "prf_top: 10 of 11 spare flops behind their own gate"
needs = ["build/prf_tile_spare/final/prf_tile.v", "build/prf_top_spare/final/prf_top.v"]

[[fault]]
name = "spare_reset_output_unknown"
build = "python3 tests/faults/hold_unknown.py --netlist build/prf_top_spare/final/prf_top.v --port 'opd_valid[0]'"
command = "make spare-reset-sim-final THREADS=4"
says = "FAIL opd_valid unknown or wrong"
needs = ["build/prf_tile_spare/final/prf_tile.v", "build/prf_top_spare/final/prf_top.v"]

[[fault]]
name = "spare_flat_late_path"
build = "python3 tests/faults/heavy_net.py build/prf_top_spare/final/prf_top.spef 'iss_dst_preg[5]' 30"
command = "make spare-flat-timing THREADS=4"
says = "flat SS: setup -"
needs = ["build/prf_tile_spare/final/prf_tile.v", "build/prf_top_spare/final/prf_top.v", "build/prf_tile_spare/final/prf_tile.spef", "build/prf_top_spare/final/prf_top.spef"]

[[fault]]
name = "spare_top_group_moved"
build = "python3 tests/faults/move_spare_group.py --def build/prf_top_spare/final/prf_top.def --group 3 --dy -30"
command = "make spare-utilization THREADS=4"
says = "FAIL prf_top: 14 spare cells outside the control region"
needs = ["build/prf_tile_spare/final/prf_tile.def", "build/prf_top_spare/final/prf_top.def", "build/prf_tile_spare/floorplan/floorplan.json", "build/prf_top_spare/floorplan/floorplan.json"]

[[fault]]
name = "spare_top_group_moved_away"
build = "python3 tests/faults/move_spare_group.py --def build/prf_top_spare/final/prf_top.def --group 0 --dx 60"
command = "make spare-distance THREADS=4"
says = "(Manhattan) of a spare group's centre: FAIL"
needs = ["build/prf_tile_spare/final/prf_tile.def", "build/prf_top_spare/final/prf_top.def", "build/prf_tile_spare/synth/prf_tile.v", "build/prf_top_spare/synth/prf_top.v"]

[[fault]]
name = "spare_top_flop_in_core_chain"
build = "sed -i 's/^3[67] \\([0-9]*\\) spare_g\\([0-9]*\\)_flop/32 \\1 spare_g\\2_flop/' build/prf_top_spare/place/scan_chains.txt"
command = "make spare-lists THREADS=4"
says = "is in chain 32 (clk), not in a chain of fab_clk"
needs = ["build/prf_tile_spare/final/prf_tile.def", "build/prf_tile_spare/final/prf_tile.v", "build/prf_tile_spare/place/scan_chains.txt", "build/prf_top_spare/final/prf_top.def", "build/prf_top_spare/final/prf_top.v", "build/prf_top_spare/place/scan_chains.txt"]

# POWER OF THE BASE
# The reports at TT, which need no sign-off extraction
[[fault]]
name = "spare_power_ratio_above_goal"
build = "python3 tests/faults/scale_power.py --factor 1.06 build/power_seeds/release-1.5-base/seed2/TT-flow/half.power.log"
command = "make spare-power-ratios POWER_CORNER_LIST=TT THREADS=4"
says = "FAIL release-1.5-base goal TT seed 2 half / workload"
needs = ["build/power_seeds/release-1.5-base/seed1/window.log", "build/power_seeds/release-1.5-base/seed1/workload.sim.log", "build/power_seeds/release-1.5-base/seed1/half.sim.log", "build/power_seeds/release-1.5-base/seed1/idle.sim.log", "build/power_seeds/release-1.5-base/seed1/TT-flow/workload.power.log", "build/power_seeds/release-1.5-base/seed1/TT-flow/half.power.log", "build/power_seeds/release-1.5-base/seed1/TT-flow/idle.power.log", "build/power_seeds/release-1.5-base/seed2/window.log", "build/power_seeds/release-1.5-base/seed2/workload.sim.log", "build/power_seeds/release-1.5-base/seed2/half.sim.log", "build/power_seeds/release-1.5-base/seed2/idle.sim.log", "build/power_seeds/release-1.5-base/seed2/TT-flow/workload.power.log", "build/power_seeds/release-1.5-base/seed2/TT-flow/half.power.log", "build/power_seeds/release-1.5-base/seed2/TT-flow/idle.power.log", "build/power_seeds/release-1.5-base/seed3/window.log", "build/power_seeds/release-1.5-base/seed3/workload.sim.log", "build/power_seeds/release-1.5-base/seed3/half.sim.log", "build/power_seeds/release-1.5-base/seed3/idle.sim.log", "build/power_seeds/release-1.5-base/seed3/TT-flow/workload.power.log", "build/power_seeds/release-1.5-base/seed3/TT-flow/half.power.log", "build/power_seeds/release-1.5-base/seed3/TT-flow/idle.power.log", "build/prf_tile_spare/final/prf_tile.v", "build/prf_top_spare/final/prf_top.v"]

[[fault]]
name = "spare_power_above_share"
build = "python3 tests/faults/spare_power.py --factor 30 build/power_seeds/release-1.5-base/seed1/TT-flow/workload.power.log"
command = "make spare-power-spares POWER_CORNER_LIST=TT THREADS=4"
says = "FAIL release-1.5-base seed 1 TT tile spares"
needs = ["build/power_seeds/release-1.5-base/seed1/window.log", "build/power_seeds/release-1.5-base/seed1/workload.sim.log", "build/power_seeds/release-1.5-base/seed1/half.sim.log", "build/power_seeds/release-1.5-base/seed1/idle.sim.log", "build/power_seeds/release-1.5-base/seed1/TT-flow/workload.power.log", "build/power_seeds/release-1.5-base/seed1/TT-flow/half.power.log", "build/power_seeds/release-1.5-base/seed1/TT-flow/idle.power.log", "build/power_seeds/release-1.5-base/seed2/window.log", "build/power_seeds/release-1.5-base/seed2/workload.sim.log", "build/power_seeds/release-1.5-base/seed2/half.sim.log", "build/power_seeds/release-1.5-base/seed2/idle.sim.log", "build/power_seeds/release-1.5-base/seed2/TT-flow/workload.power.log", "build/power_seeds/release-1.5-base/seed2/TT-flow/half.power.log", "build/power_seeds/release-1.5-base/seed2/TT-flow/idle.power.log", "build/power_seeds/release-1.5-base/seed3/window.log", "build/power_seeds/release-1.5-base/seed3/workload.sim.log", "build/power_seeds/release-1.5-base/seed3/half.sim.log", "build/power_seeds/release-1.5-base/seed3/idle.sim.log", "build/power_seeds/release-1.5-base/seed3/TT-flow/workload.power.log", "build/power_seeds/release-1.5-base/seed3/TT-flow/half.power.log", "build/power_seeds/release-1.5-base/seed3/TT-flow/idle.power.log", "build/prf_tile_spare/final/prf_tile.v", "build/prf_top_spare/final/prf_top.v"]

[[fault]]
name = "spare_power_off_reference"
build = "python3 tests/faults/scale_power.py --factor 1.05 build/power_seeds/release-1.5-base/seed3/TT-flow/workload.power.log"
command = "make spare-power-spares POWER_CORNER_LIST=TT THREADS=4"
says = "FAIL release-1.5-base seed 3 TT full load less spares"
needs = ["build/power_seeds/release-1.5-base/seed1/window.log", "build/power_seeds/release-1.5-base/seed1/workload.sim.log", "build/power_seeds/release-1.5-base/seed1/half.sim.log", "build/power_seeds/release-1.5-base/seed1/idle.sim.log", "build/power_seeds/release-1.5-base/seed1/TT-flow/workload.power.log", "build/power_seeds/release-1.5-base/seed1/TT-flow/half.power.log", "build/power_seeds/release-1.5-base/seed1/TT-flow/idle.power.log", "build/power_seeds/release-1.5-base/seed2/window.log", "build/power_seeds/release-1.5-base/seed2/workload.sim.log", "build/power_seeds/release-1.5-base/seed2/half.sim.log", "build/power_seeds/release-1.5-base/seed2/idle.sim.log", "build/power_seeds/release-1.5-base/seed2/TT-flow/workload.power.log", "build/power_seeds/release-1.5-base/seed2/TT-flow/half.power.log", "build/power_seeds/release-1.5-base/seed2/TT-flow/idle.power.log", "build/power_seeds/release-1.5-base/seed3/window.log", "build/power_seeds/release-1.5-base/seed3/workload.sim.log", "build/power_seeds/release-1.5-base/seed3/half.sim.log", "build/power_seeds/release-1.5-base/seed3/idle.sim.log", "build/power_seeds/release-1.5-base/seed3/TT-flow/workload.power.log", "build/power_seeds/release-1.5-base/seed3/TT-flow/half.power.log", "build/power_seeds/release-1.5-base/seed3/TT-flow/idle.power.log", "build/prf_tile_spare/final/prf_tile.v", "build/prf_top_spare/final/prf_top.v"]
