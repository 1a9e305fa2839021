include = "signoff/prf_top.limits.toml"
design = "designs/prf_top_eco2.json"

[files]
synth = "build/eco2/synth/prf_top.v"
def = "build/eco2/final/prf_top.def"
gds = "build/eco2/final/prf_top.gds"

# FROZEN BASE
# The start is the base's final top as DEF, since sign-off's reader is
# older than the router's database.
[frozen]
start = "build/prf_top_spare/final/prf_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "engineering change 2 is made on metal alone: spare cells of the base are wired on M2 to M5 under the trunks and the grid, and no cell is added, removed, moved or resized"

# GOALS OF THE CHANGE
# Set before the layout was edited (Engineering change 2 on spare cells,
# section Bound on rerouted nets), and release 1.4's timing and power goals.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 36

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
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[31]", "ahb_hwdata[30]", "ahb_hwdata[29]", "ahb_hwdata[28]", "ahb_hwdata[27]", "ahb_hwdata[26]", "ahb_hwdata[25]", "ahb_hwdata[24]", "ahb_hwdata[23]", "ahb_hwdata[22]", "ahb_hwdata[21]", "ahb_hwdata[20]", "ahb_hwdata[19]", "ahb_hwdata[18]", "ahb_hwdata[17]", "ahb_hwdata[16]", "ahb_hwdata[15]", "ahb_hwdata[14]", "ahb_hwdata[13]", "ahb_hwdata[12]", "ahb_hwdata[11]", "ahb_hwdata[10]", "ahb_hwdata[9]", "ahb_hwdata[8]", "ahb_hwdata[7]", "ahb_hwdata[6]", "ahb_hwdata[5]", "ahb_hwdata[4]", "ahb_hwdata[3]", "ahb_hwdata[2]"]
reason = "every access is a word access, so the byte address and size are not decoded; NONSEQ and SEQ are told apart from IDLE and BUSY by htrans[1] alone; CONTROL and STATUS hold one writable bit each, so only hwdata[0] and hwdata[1] are written"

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
# The change's own checks, each planted with a fault in a copy of the build.
# The DRC windows check has none, since a copy holds only the report of a
# sign-off run's folder and not its window files.
[[fault]]
name = "eco2_flat_late_path"
build = "python3 tests/faults/heavy_net.py build/eco2/final/prf_top.spef 'iss_dst_preg[5]' 30"
command = "make eco2-flat-timing THREADS=4"
says = "flat SS: setup -"
needs = ["build/prf_tile_spare/final/prf_tile.v", "build/eco2/final/prf_top.v", "build/prf_tile_spare/final/prf_tile.spef", "build/eco2/final/prf_top.spef"]
release = true

[[fault]]
name = "eco2_id_version_tie_low"
build = "python3 tests/faults/reconnect_pin.py --netlist build/eco2/final/prf_top.v --instance spare_g01_ao0 --pin A2 --net spare_g01_low"
command = "make eco2-reset-sim-final THREADS=4"
says = "FAIL ahb_hrdata unknown or wrong"
needs = ["build/prf_tile_spare/final/prf_tile.v", "build/eco2/final/prf_top.v"]

[[fault]]
name = "eco2_masks_frozen_layer"
build = "python3 tests/faults/gds_edit.py build/eco2/final/prf_top.gds --box 70/0 50 380 52 380.032"
command = "make eco2-masks"
says = "FAIL masks: M7 (70/0) differs"
needs = ["build/prf_top_spare/final/prf_top.gds", "build/eco2/final/prf_top.gds"]
release = true

[[fault]]
name = "eco2_masks_cell_moved"
build = "python3 tests/faults/gds_edit.py build/eco2/final/prf_top.gds --move-cell TAPCELL_ASAP7_75t_R 0.054"
command = "make eco2-masks"
says = "FAIL masks: instance added or moved to TAPCELL_ASAP7_75t_R"
needs = ["build/prf_top_spare/final/prf_top.gds", "build/eco2/final/prf_top.gds"]
release = true

# POWER AT THREE SEEDS
# The change's power table, run again on its power logs at TT (the corner
# that needs no sign-off extraction, so that they are made before this run),
# fails a half-load ratio above the goal of 58%, and full load less the
# spares more than 1% from release 1.4's reference.
[[fault]]
name = "eco2_power_ratio_above_goal"
build = "python3 tests/faults/scale_power.py --factor 1.06 build/power_seeds/release-1.5-change/seed2/TT-flow/half.power.log"
command = "make eco2-power-table POWER_CORNER_LIST=TT THREADS=4"
says = "FAIL release-1.5-change goal TT seed 2 half / workload"
needs = ["build/power_seeds/release-1.5-change/seed1/window.log", "build/power_seeds/release-1.5-change/seed1/workload.sim.log", "build/power_seeds/release-1.5-change/seed1/half.sim.log", "build/power_seeds/release-1.5-change/seed1/idle.sim.log", "build/power_seeds/release-1.5-change/seed1/TT-flow/workload.power.log", "build/power_seeds/release-1.5-change/seed1/TT-flow/half.power.log", "build/power_seeds/release-1.5-change/seed1/TT-flow/idle.power.log", "build/power_seeds/release-1.5-change/seed2/window.log", "build/power_seeds/release-1.5-change/seed2/workload.sim.log", "build/power_seeds/release-1.5-change/seed2/half.sim.log", "build/power_seeds/release-1.5-change/seed2/idle.sim.log", "build/power_seeds/release-1.5-change/seed2/TT-flow/workload.power.log", "build/power_seeds/release-1.5-change/seed2/TT-flow/half.power.log", "build/power_seeds/release-1.5-change/seed2/TT-flow/idle.power.log", "build/power_seeds/release-1.5-change/seed3/window.log", "build/power_seeds/release-1.5-change/seed3/workload.sim.log", "build/power_seeds/release-1.5-change/seed3/half.sim.log", "build/power_seeds/release-1.5-change/seed3/idle.sim.log", "build/power_seeds/release-1.5-change/seed3/TT-flow/workload.power.log", "build/power_seeds/release-1.5-change/seed3/TT-flow/half.power.log", "build/power_seeds/release-1.5-change/seed3/TT-flow/idle.power.log", "build/prf_tile_spare/final/prf_tile.v", "build/eco2/final/prf_top.v"]

[[fault]]
name = "eco2_power_above_reference"
build = "python3 tests/faults/scale_power.py --factor 1.08 build/power_seeds/release-1.5-change/seed3/TT-flow/workload.power.log build/power_seeds/release-1.5-change/seed3/TT-flow/half.power.log build/power_seeds/release-1.5-change/seed3/TT-flow/idle.power.log"
command = "make eco2-power-table POWER_CORNER_LIST=TT THREADS=4"
says = "FAIL release-1.5-change seed 3 TT full load less spares"
needs = ["build/power_seeds/release-1.5-change/seed1/window.log", "build/power_seeds/release-1.5-change/seed1/workload.sim.log", "build/power_seeds/release-1.5-change/seed1/half.sim.log", "build/power_seeds/release-1.5-change/seed1/idle.sim.log", "build/power_seeds/release-1.5-change/seed1/TT-flow/workload.power.log", "build/power_seeds/release-1.5-change/seed1/TT-flow/half.power.log", "build/power_seeds/release-1.5-change/seed1/TT-flow/idle.power.log", "build/power_seeds/release-1.5-change/seed2/window.log", "build/power_seeds/release-1.5-change/seed2/workload.sim.log", "build/power_seeds/release-1.5-change/seed2/half.sim.log", "build/power_seeds/release-1.5-change/seed2/idle.sim.log", "build/power_seeds/release-1.5-change/seed2/TT-flow/workload.power.log", "build/power_seeds/release-1.5-change/seed2/TT-flow/half.power.log", "build/power_seeds/release-1.5-change/seed2/TT-flow/idle.power.log", "build/power_seeds/release-1.5-change/seed3/window.log", "build/power_seeds/release-1.5-change/seed3/workload.sim.log", "build/power_seeds/release-1.5-change/seed3/half.sim.log", "build/power_seeds/release-1.5-change/seed3/idle.sim.log", "build/power_seeds/release-1.5-change/seed3/TT-flow/workload.power.log", "build/power_seeds/release-1.5-change/seed3/TT-flow/half.power.log", "build/power_seeds/release-1.5-change/seed3/TT-flow/idle.power.log", "build/prf_tile_spare/final/prf_tile.v", "build/eco2/final/prf_top.v"]

# HAND-OFF VIEWS OF RELEASE 1.5
# The base's tile and the change's top, with both levels' spare lists
[[rebuilt]]
committed = "handoff/release-1.5/prf_tile.lef"
built = "build/handoff_r15/prf_tile.lef"

[[rebuilt]]
committed = "handoff/release-1.5/prf_tile_scan_chains.txt"
built = "build/handoff_r15/prf_tile_scan_chains.txt"

[[rebuilt]]
committed = "handoff/release-1.5/prf_tile_func.sdc"
built = "build/handoff_r15/prf_tile_func.sdc"

[[rebuilt]]
committed = "handoff/release-1.5/prf_tile_shift.sdc"
built = "build/handoff_r15/prf_tile_shift.sdc"

[[rebuilt]]
committed = "handoff/release-1.5/prf_top.lef"
built = "build/handoff_r15/prf_top.lef"

[[rebuilt]]
committed = "handoff/release-1.5/prf_top_scan_chains.txt"
built = "build/handoff_r15/prf_top_scan_chains.txt"

[[rebuilt]]
committed = "handoff/release-1.5/prf_top_func.sdc"
built = "build/handoff_r15/prf_top_func.sdc"

[[rebuilt]]
committed = "handoff/release-1.5/prf_top_shift.sdc"
built = "build/handoff_r15/prf_top_shift.sdc"

[[rebuilt]]
committed = "handoff/release-1.5/prf_top_bumps.txt"
built = "build/handoff_r15/prf_top_bumps.txt"

[[rebuilt]]
committed = "handoff/release-1.5/spare_cells_prf_tile.txt"
built = "build/handoff_r15/spare_cells_prf_tile.txt"

[[rebuilt]]
committed = "handoff/release-1.5/spare_cells_prf_top.txt"
built = "build/handoff_r15/spare_cells_prf_top.txt"

[[rebuilt]]
committed = "handoff/release-1.5/manifest.txt"
built = "build/handoff_r15/manifest.txt"
