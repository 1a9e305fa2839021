include = "signoff/prf_top.limits.toml"
design = "designs/prf_top_lp.json"

[files]
synth = "build/prf_top_lp/synth/prf_top.v"
def = "build/prf_top_lp/final/prf_top.def"
gds = "build/prf_top_lp/final/prf_top.gds"

# GOALS OF THE POWER RECOVERY (RELEASE 1.3)
# Set before the recovery's first release layout (doc/power-recovery.rst,
# section Goals): at most half of release 1.1's setup margin at the top
# (+71.3 ps) given away, hold at least +5 ps, and the block's power in the
# sign-off's workload run no higher than release 1.1's recorded 33.524 mW.
# The ratios and half-load figures are checks of the project's power report.
[[goal]]
figure = "setup_slack_ns"
min = 0.035

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "power_mw"
max = 33.524

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prf_top_lp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_top_lp_shift.sdc"]

# TILES
[[macro]]
name = "prf_tile"
lef = "build/prf_tile_lp/views/prf_tile.lef"
gds = "build/prf_tile_lp/final/prf_tile.gds"
lib = { slow = "build/prf_tile_lp/views/prf_tile_slow.lib", typical = "build/prf_tile_lp/views/prf_tile_typical.lib", fast = "build/prf_tile_lp/views/prf_tile_fast.lib" }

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
# The bump array comes from flow/bumps.py with the die of the floorplan, 127.386 x 424.71 um.
[power]
workload = "test=workload,seed=1"
sources.VDD = [["M9", 27.755, 26.355], ["M9", 27.755, 30.022], ["M9", 27.755, 33.688], ["M9", 27.755, 37.355], ["M9", 27.755, 41.022], ["M9", 27.755, 44.688], ["M9", 27.755, 48.355], ["M9", 34.005, 26.355], ["M9", 34.005, 30.022], ["M9", 34.005, 33.688], ["M9", 34.005, 37.355], ["M9", 34.005, 41.022], ["M9", 34.005, 44.688], ["M9", 34.005, 48.355], ["M9", 40.255, 26.355], ["M9", 40.255, 30.022], ["M9", 40.255, 33.688], ["M9", 40.255, 37.355], ["M9", 40.255, 41.022], ["M9", 40.255, 44.688], ["M9", 40.255, 48.355], ["M9", 46.505, 26.355], ["M9", 46.505, 30.022], ["M9", 46.505, 33.688], ["M9", 46.505, 37.355], ["M9", 46.505, 41.022], ["M9", 46.505, 44.688], ["M9", 46.505, 48.355], ["M9", 27.755, 126.355], ["M9", 27.755, 130.022], ["M9", 27.755, 133.688], ["M9", 27.755, 137.355], ["M9", 27.755, 141.022], ["M9", 27.755, 144.688], ["M9", 27.755, 148.355], ["M9", 34.005, 126.355], ["M9", 34.005, 130.022], ["M9", 34.005, 133.688], ["M9", 34.005, 137.355], ["M9", 34.005, 141.022], ["M9", 34.005, 144.688], ["M9", 34.005, 148.355], ["M9", 40.255, 126.355], ["M9", 40.255, 130.022], ["M9", 40.255, 133.688], ["M9", 40.255, 137.355], ["M9", 40.255, 141.022], ["M9", 40.255, 144.688], ["M9", 40.255, 148.355], ["M9", 46.505, 126.355], ["M9", 46.505, 130.022], ["M9", 46.505, 133.688], ["M9", 46.505, 137.355], ["M9", 46.505, 141.022], ["M9", 46.505, 144.688], ["M9", 46.505, 148.355], ["M9", 27.755, 226.355], ["M9", 27.755, 230.022], ["M9", 27.755, 233.688], ["M9", 27.755, 237.355], ["M9", 27.755, 241.022], ["M9", 27.755, 244.688], ["M9", 27.755, 248.355], ["M9", 34.005, 226.355], ["M9", 34.005, 230.022], ["M9", 34.005, 233.688], ["M9", 34.005, 237.355], ["M9", 34.005, 241.022], ["M9", 34.005, 244.688], ["M9", 34.005, 248.355], ["M9", 40.255, 226.355], ["M9", 40.255, 230.022], ["M9", 40.255, 233.688], ["M9", 40.255, 237.355], ["M9", 40.255, 241.022], ["M9", 40.255, 244.688], ["M9", 40.255, 248.355], ["M9", 46.505, 226.355], ["M9", 46.505, 230.022], ["M9", 46.505, 233.688], ["M9", 46.505, 237.355], ["M9", 46.505, 241.022], ["M9", 46.505, 244.688], ["M9", 46.505, 248.355], ["M9", 27.755, 326.355], ["M9", 27.755, 330.022], ["M9", 27.755, 333.688], ["M9", 27.755, 337.355], ["M9", 27.755, 341.022], ["M9", 27.755, 344.688], ["M9", 27.755, 348.355], ["M9", 34.005, 326.355], ["M9", 34.005, 330.022], ["M9", 34.005, 333.688], ["M9", 34.005, 337.355], ["M9", 34.005, 341.022], ["M9", 34.005, 344.688], ["M9", 34.005, 348.355], ["M9", 40.255, 326.355], ["M9", 40.255, 330.022], ["M9", 40.255, 333.688], ["M9", 40.255, 337.355], ["M9", 40.255, 341.022], ["M9", 40.255, 344.688], ["M9", 40.255, 348.355], ["M9", 46.505, 326.355], ["M9", 46.505, 330.022], ["M9", 46.505, 333.688], ["M9", 46.505, 337.355], ["M9", 46.505, 341.022], ["M9", 46.505, 344.688], ["M9", 46.505, 348.355], ["M9", 77.755, 76.355], ["M9", 77.755, 80.022], ["M9", 77.755, 83.688], ["M9", 77.755, 87.355], ["M9", 77.755, 91.022], ["M9", 77.755, 94.688], ["M9", 77.755, 98.355], ["M9", 84.005, 76.355], ["M9", 84.005, 80.022], ["M9", 84.005, 83.688], ["M9", 84.005, 87.355], ["M9", 84.005, 91.022], ["M9", 84.005, 94.688], ["M9", 84.005, 98.355], ["M9", 90.255, 76.355], ["M9", 90.255, 80.022], ["M9", 90.255, 83.688], ["M9", 90.255, 87.355], ["M9", 90.255, 91.022], ["M9", 90.255, 94.688], ["M9", 90.255, 98.355], ["M9", 96.505, 76.355], ["M9", 96.505, 80.022], ["M9", 96.505, 83.688], ["M9", 96.505, 87.355], ["M9", 96.505, 91.022], ["M9", 96.505, 94.688], ["M9", 96.505, 98.355], ["M9", 77.755, 176.355], ["M9", 77.755, 180.022], ["M9", 77.755, 183.688], ["M9", 77.755, 187.355], ["M9", 77.755, 191.022], ["M9", 77.755, 194.688], ["M9", 77.755, 198.355], ["M9", 84.005, 176.355], ["M9", 84.005, 180.022], ["M9", 84.005, 183.688], ["M9", 84.005, 187.355], ["M9", 84.005, 191.022], ["M9", 84.005, 194.688], ["M9", 84.005, 198.355], ["M9", 90.255, 176.355], ["M9", 90.255, 180.022], ["M9", 90.255, 183.688], ["M9", 90.255, 187.355], ["M9", 90.255, 191.022], ["M9", 90.255, 194.688], ["M9", 90.255, 198.355], ["M9", 96.505, 176.355], ["M9", 96.505, 180.022], ["M9", 96.505, 183.688], ["M9", 96.505, 187.355], ["M9", 96.505, 191.022], ["M9", 96.505, 194.688], ["M9", 96.505, 198.355], ["M9", 77.755, 276.355], ["M9", 77.755, 280.022], ["M9", 77.755, 283.688], ["M9", 77.755, 287.355], ["M9", 77.755, 291.022], ["M9", 77.755, 294.688], ["M9", 77.755, 298.355], ["M9", 84.005, 276.355], ["M9", 84.005, 280.022], ["M9", 84.005, 283.688], ["M9", 84.005, 287.355], ["M9", 84.005, 291.022], ["M9", 84.005, 294.688], ["M9", 84.005, 298.355], ["M9", 90.255, 276.355], ["M9", 90.255, 280.022], ["M9", 90.255, 283.688], ["M9", 90.255, 287.355], ["M9", 90.255, 291.022], ["M9", 90.255, 294.688], ["M9", 90.255, 298.355], ["M9", 96.505, 276.355], ["M9", 96.505, 280.022], ["M9", 96.505, 283.688], ["M9", 96.505, 287.355], ["M9", 96.505, 291.022], ["M9", 96.505, 294.688], ["M9", 96.505, 298.355], ["M9", 77.755, 376.355], ["M9", 77.755, 380.022], ["M9", 77.755, 383.688], ["M9", 77.755, 387.355], ["M9", 77.755, 391.022], ["M9", 77.755, 394.688], ["M9", 77.755, 398.355], ["M9", 84.005, 376.355], ["M9", 84.005, 380.022], ["M9", 84.005, 383.688], ["M9", 84.005, 387.355], ["M9", 84.005, 391.022], ["M9", 84.005, 394.688], ["M9", 84.005, 398.355], ["M9", 90.255, 376.355], ["M9", 90.255, 380.022], ["M9", 90.255, 383.688], ["M9", 90.255, 387.355], ["M9", 90.255, 391.022], ["M9", 90.255, 394.688], ["M9", 90.255, 398.355], ["M9", 96.505, 376.355], ["M9", 96.505, 380.022], ["M9", 96.505, 383.688], ["M9", 96.505, 387.355], ["M9", 96.505, 391.022], ["M9", 96.505, 394.688], ["M9", 96.505, 398.355]]
sources.VSS = [["M9", 30.880, 76.355], ["M9", 30.880, 80.022], ["M9", 30.880, 83.688], ["M9", 30.880, 87.355], ["M9", 30.880, 91.022], ["M9", 30.880, 94.688], ["M9", 30.880, 98.355], ["M9", 37.130, 76.355], ["M9", 37.130, 80.022], ["M9", 37.130, 83.688], ["M9", 37.130, 87.355], ["M9", 37.130, 91.022], ["M9", 37.130, 94.688], ["M9", 37.130, 98.355], ["M9", 43.380, 76.355], ["M9", 43.380, 80.022], ["M9", 43.380, 83.688], ["M9", 43.380, 87.355], ["M9", 43.380, 91.022], ["M9", 43.380, 94.688], ["M9", 43.380, 98.355], ["M9", 49.630, 76.355], ["M9", 49.630, 80.022], ["M9", 49.630, 83.688], ["M9", 49.630, 87.355], ["M9", 49.630, 91.022], ["M9", 49.630, 94.688], ["M9", 49.630, 98.355], ["M9", 30.880, 176.355], ["M9", 30.880, 180.022], ["M9", 30.880, 183.688], ["M9", 30.880, 187.355], ["M9", 30.880, 191.022], ["M9", 30.880, 194.688], ["M9", 30.880, 198.355], ["M9", 37.130, 176.355], ["M9", 37.130, 180.022], ["M9", 37.130, 183.688], ["M9", 37.130, 187.355], ["M9", 37.130, 191.022], ["M9", 37.130, 194.688], ["M9", 37.130, 198.355], ["M9", 43.380, 176.355], ["M9", 43.380, 180.022], ["M9", 43.380, 183.688], ["M9", 43.380, 187.355], ["M9", 43.380, 191.022], ["M9", 43.380, 194.688], ["M9", 43.380, 198.355], ["M9", 49.630, 176.355], ["M9", 49.630, 180.022], ["M9", 49.630, 183.688], ["M9", 49.630, 187.355], ["M9", 49.630, 191.022], ["M9", 49.630, 194.688], ["M9", 49.630, 198.355], ["M9", 30.880, 276.355], ["M9", 30.880, 280.022], ["M9", 30.880, 283.688], ["M9", 30.880, 287.355], ["M9", 30.880, 291.022], ["M9", 30.880, 294.688], ["M9", 30.880, 298.355], ["M9", 37.130, 276.355], ["M9", 37.130, 280.022], ["M9", 37.130, 283.688], ["M9", 37.130, 287.355], ["M9", 37.130, 291.022], ["M9", 37.130, 294.688], ["M9", 37.130, 298.355], ["M9", 43.380, 276.355], ["M9", 43.380, 280.022], ["M9", 43.380, 283.688], ["M9", 43.380, 287.355], ["M9", 43.380, 291.022], ["M9", 43.380, 294.688], ["M9", 43.380, 298.355], ["M9", 49.630, 276.355], ["M9", 49.630, 280.022], ["M9", 49.630, 283.688], ["M9", 49.630, 287.355], ["M9", 49.630, 291.022], ["M9", 49.630, 294.688], ["M9", 49.630, 298.355], ["M9", 30.880, 376.355], ["M9", 30.880, 380.022], ["M9", 30.880, 383.688], ["M9", 30.880, 387.355], ["M9", 30.880, 391.022], ["M9", 30.880, 394.688], ["M9", 30.880, 398.355], ["M9", 37.130, 376.355], ["M9", 37.130, 380.022], ["M9", 37.130, 383.688], ["M9", 37.130, 387.355], ["M9", 37.130, 391.022], ["M9", 37.130, 394.688], ["M9", 37.130, 398.355], ["M9", 43.380, 376.355], ["M9", 43.380, 380.022], ["M9", 43.380, 383.688], ["M9", 43.380, 387.355], ["M9", 43.380, 391.022], ["M9", 43.380, 394.688], ["M9", 43.380, 398.355], ["M9", 49.630, 376.355], ["M9", 49.630, 380.022], ["M9", 49.630, 383.688], ["M9", 49.630, 387.355], ["M9", 49.630, 391.022], ["M9", 49.630, 394.688], ["M9", 49.630, 398.355], ["M9", 80.880, 26.355], ["M9", 80.880, 30.022], ["M9", 80.880, 33.688], ["M9", 80.880, 37.355], ["M9", 80.880, 41.022], ["M9", 80.880, 44.688], ["M9", 80.880, 48.355], ["M9", 87.130, 26.355], ["M9", 87.130, 30.022], ["M9", 87.130, 33.688], ["M9", 87.130, 37.355], ["M9", 87.130, 41.022], ["M9", 87.130, 44.688], ["M9", 87.130, 48.355], ["M9", 93.380, 26.355], ["M9", 93.380, 30.022], ["M9", 93.380, 33.688], ["M9", 93.380, 37.355], ["M9", 93.380, 41.022], ["M9", 93.380, 44.688], ["M9", 93.380, 48.355], ["M9", 99.630, 26.355], ["M9", 99.630, 30.022], ["M9", 99.630, 33.688], ["M9", 99.630, 37.355], ["M9", 99.630, 41.022], ["M9", 99.630, 44.688], ["M9", 99.630, 48.355], ["M9", 80.880, 126.355], ["M9", 80.880, 130.022], ["M9", 80.880, 133.688], ["M9", 80.880, 137.355], ["M9", 80.880, 141.022], ["M9", 80.880, 144.688], ["M9", 80.880, 148.355], ["M9", 87.130, 126.355], ["M9", 87.130, 130.022], ["M9", 87.130, 133.688], ["M9", 87.130, 137.355], ["M9", 87.130, 141.022], ["M9", 87.130, 144.688], ["M9", 87.130, 148.355], ["M9", 93.380, 126.355], ["M9", 93.380, 130.022], ["M9", 93.380, 133.688], ["M9", 93.380, 137.355], ["M9", 93.380, 141.022], ["M9", 93.380, 144.688], ["M9", 93.380, 148.355], ["M9", 99.630, 126.355], ["M9", 99.630, 130.022], ["M9", 99.630, 133.688], ["M9", 99.630, 137.355], ["M9", 99.630, 141.022], ["M9", 99.630, 144.688], ["M9", 99.630, 148.355], ["M9", 80.880, 226.355], ["M9", 80.880, 230.022], ["M9", 80.880, 233.688], ["M9", 80.880, 237.355], ["M9", 80.880, 241.022], ["M9", 80.880, 244.688], ["M9", 80.880, 248.355], ["M9", 87.130, 226.355], ["M9", 87.130, 230.022], ["M9", 87.130, 233.688], ["M9", 87.130, 237.355], ["M9", 87.130, 241.022], ["M9", 87.130, 244.688], ["M9", 87.130, 248.355], ["M9", 93.380, 226.355], ["M9", 93.380, 230.022], ["M9", 93.380, 233.688], ["M9", 93.380, 237.355], ["M9", 93.380, 241.022], ["M9", 93.380, 244.688], ["M9", 93.380, 248.355], ["M9", 99.630, 226.355], ["M9", 99.630, 230.022], ["M9", 99.630, 233.688], ["M9", 99.630, 237.355], ["M9", 99.630, 241.022], ["M9", 99.630, 244.688], ["M9", 99.630, 248.355], ["M9", 80.880, 326.355], ["M9", 80.880, 330.022], ["M9", 80.880, 333.688], ["M9", 80.880, 337.355], ["M9", 80.880, 341.022], ["M9", 80.880, 344.688], ["M9", 80.880, 348.355], ["M9", 87.130, 326.355], ["M9", 87.130, 330.022], ["M9", 87.130, 333.688], ["M9", 87.130, 337.355], ["M9", 87.130, 341.022], ["M9", 87.130, 344.688], ["M9", 87.130, 348.355], ["M9", 93.380, 326.355], ["M9", 93.380, 330.022], ["M9", 93.380, 333.688], ["M9", 93.380, 337.355], ["M9", 93.380, 341.022], ["M9", 93.380, 344.688], ["M9", 93.380, 348.355], ["M9", 99.630, 326.355], ["M9", 99.630, 330.022], ["M9", 99.630, 333.688], ["M9", 99.630, 337.355], ["M9", 99.630, 341.022], ["M9", 99.630, 344.688], ["M9", 99.630, 348.355]]

# FAULTS
# The recovery's own checks on the block, each planted with a fault in a copy
# of the build.
[[fault]]
name = "lp_flat_late_path"
build = "python3 tests/faults/heavy_net.py build/prf_top_lp/final/prf_top.spef 'iss_dst_preg[5]' 30"
command = "make lp-flat-timing THREADS=4"
says = "flat SS: setup -"
needs = ["build/prf_tile_lp/final/prf_tile.v", "build/prf_top_lp/final/prf_top.v", "build/prf_tile_lp/final/prf_tile.spef", "build/prf_top_lp/final/prf_top.spef"]
release = true

[[fault]]
name = "lp_top_chain_inputs_swapped"
build = "python3 scripts/break_chain.py --netlist build/prf_top_lp/final/prf_top.v --chains build/prf_top_lp/place/scan_chains.txt --chain 32 --position 100 --out build/prf_top_lp/final/prf_top.v"
command = "make lp-check-top-chains THREADS=4"
says = "chain 32 breaks at position 100"
needs = ["build/prf_top_lp/final/prf_top.v", "build/prf_top_lp/place/scan_chains.txt"]

[[fault]]
name = "lp_top_scan_inputs_swapped"
build = "python3 scripts/break_chain.py --netlist build/prf_top_lp/final/prf_top.v --chains build/prf_top_lp/place/scan_chains.txt --chain 32 --position 100 --out build/prf_top_lp/final/prf_top.v"
command = "make lp-scan-shift THREADS=4"
says = "FAIL chain 32 has"
needs = ["build/prf_tile_lp/final/prf_tile.v", "build/prf_top_lp/final/prf_top.v", "build/prf_tile_lp/place/scan_chains.txt", "build/prf_top_lp/place/scan_chains.txt"]

[[fault]]
name = "lp_reset_output_unknown"
build = "python3 tests/faults/hold_unknown.py --netlist build/prf_top_lp/final/prf_top.v --port 'opd_valid[0]'"
command = "make lp-reset-sim-final THREADS=4"
says = "FAIL opd_valid unknown or wrong"
needs = ["build/prf_tile_lp/final/prf_tile.v", "build/prf_top_lp/final/prf_top.v"]

[[fault]]
name = "lp_view_pin_capacitance_lost"
build = "python3 tests/faults/lib_pin_capacitance.py --lib build/handoff_lp/prf_top_slow.lib --pin ahb_hreadyout"
command = "make lp-handoff-arcs THREADS=4"
says = "FAULT SS ahb_hreadyout setup"
needs = ["build/handoff_lp/prf_top_slow.lib", "build/handoff_lp/prf_top_fast.lib", "build/handoff_lp/prf_tile_slow.lib", "build/handoff_lp/prf_tile_fast.lib", "build/prf_tile_lp/final/prf_tile.v", "build/prf_top_lp/final/prf_top.v", "build/prf_tile_lp/final/prf_tile.spef", "build/prf_top_lp/final/prf_top.spef"]
release = true

# HAND-OFF VIEWS OF RELEASE 1.3
[[rebuilt]]
committed = "handoff/release-1.3/prf_top.lef"
built = "build/handoff_lp/prf_top.lef"

[[rebuilt]]
committed = "handoff/release-1.3/prf_top_scan_chains.txt"
built = "build/handoff_lp/prf_top_scan_chains.txt"

[[rebuilt]]
committed = "handoff/release-1.3/prf_top_func.sdc"
built = "build/handoff_lp/prf_top_func.sdc"

[[rebuilt]]
committed = "handoff/release-1.3/prf_top_shift.sdc"
built = "build/handoff_lp/prf_top_shift.sdc"

[[rebuilt]]
committed = "handoff/release-1.3/prf_top_bumps.txt"
built = "build/handoff_lp/prf_top_bumps.txt"

[[rebuilt]]
committed = "handoff/release-1.3/manifest.txt"
built = "build/handoff_lp/manifest.txt"

# POWER AT THREE SEEDS
# The project's power report, run again on the recovery's power logs at TT
# (the corner that needs no sign-off extraction, so that it is made before
# this run), fails a half-load ratio above the goal, and half-load or
# full-load power above its share of release 1.1's (lp/release-1.1-power.txt)
# at the same seed and corner.
[[fault]]
name = "lp_power_ratio_above_goal"
build = "python3 tests/faults/scale_power.py --factor 1.06 build/power_seeds/release-1.3/seed2/TT-flow/half.power.log"
command = "make lp-power-table POWER_CORNER_LIST=TT THREADS=4"
says = "FAIL release-1.3 goal TT seed 2 half / workload"
needs = ["build/power_seeds/release-1.3/seed1/window.log", "build/power_seeds/release-1.3/seed1/workload.sim.log", "build/power_seeds/release-1.3/seed1/half.sim.log", "build/power_seeds/release-1.3/seed1/idle.sim.log", "build/power_seeds/release-1.3/seed1/TT-flow/workload.power.log", "build/power_seeds/release-1.3/seed1/TT-flow/half.power.log", "build/power_seeds/release-1.3/seed1/TT-flow/idle.power.log", "build/power_seeds/release-1.3/seed2/window.log", "build/power_seeds/release-1.3/seed2/workload.sim.log", "build/power_seeds/release-1.3/seed2/half.sim.log", "build/power_seeds/release-1.3/seed2/idle.sim.log", "build/power_seeds/release-1.3/seed2/TT-flow/workload.power.log", "build/power_seeds/release-1.3/seed2/TT-flow/half.power.log", "build/power_seeds/release-1.3/seed2/TT-flow/idle.power.log", "build/power_seeds/release-1.3/seed3/window.log", "build/power_seeds/release-1.3/seed3/workload.sim.log", "build/power_seeds/release-1.3/seed3/half.sim.log", "build/power_seeds/release-1.3/seed3/idle.sim.log", "build/power_seeds/release-1.3/seed3/TT-flow/workload.power.log", "build/power_seeds/release-1.3/seed3/TT-flow/half.power.log", "build/power_seeds/release-1.3/seed3/TT-flow/idle.power.log"]

[[fault]]
name = "lp_power_above_release_1_1"
build = "python3 tests/faults/scale_power.py --factor 1.08 build/power_seeds/release-1.3/seed3/TT-flow/workload.power.log build/power_seeds/release-1.3/seed3/TT-flow/half.power.log build/power_seeds/release-1.3/seed3/TT-flow/idle.power.log"
command = "make lp-power-table POWER_CORNER_LIST=TT THREADS=4"
says = "FAIL release-1.3 seed 3 TT workload"
needs = ["build/power_seeds/release-1.3/seed1/window.log", "build/power_seeds/release-1.3/seed1/workload.sim.log", "build/power_seeds/release-1.3/seed1/half.sim.log", "build/power_seeds/release-1.3/seed1/idle.sim.log", "build/power_seeds/release-1.3/seed1/TT-flow/workload.power.log", "build/power_seeds/release-1.3/seed1/TT-flow/half.power.log", "build/power_seeds/release-1.3/seed1/TT-flow/idle.power.log", "build/power_seeds/release-1.3/seed2/window.log", "build/power_seeds/release-1.3/seed2/workload.sim.log", "build/power_seeds/release-1.3/seed2/half.sim.log", "build/power_seeds/release-1.3/seed2/idle.sim.log", "build/power_seeds/release-1.3/seed2/TT-flow/workload.power.log", "build/power_seeds/release-1.3/seed2/TT-flow/half.power.log", "build/power_seeds/release-1.3/seed2/TT-flow/idle.power.log", "build/power_seeds/release-1.3/seed3/window.log", "build/power_seeds/release-1.3/seed3/workload.sim.log", "build/power_seeds/release-1.3/seed3/half.sim.log", "build/power_seeds/release-1.3/seed3/idle.sim.log", "build/power_seeds/release-1.3/seed3/TT-flow/workload.power.log", "build/power_seeds/release-1.3/seed3/TT-flow/half.power.log", "build/power_seeds/release-1.3/seed3/TT-flow/idle.power.log"]
