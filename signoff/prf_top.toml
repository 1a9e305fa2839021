include = "signoff/prf_top.limits.toml"
design = "designs/prf_top.json"

[files]
synth = "build/prf_top/synth/prf_top.v"
def = "build/prf_top/final/prf_top.def"
gds = "build/prf_top/final/prf_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_top_shift.sdc"]

# TILES
[[macro]]
name = "prf_tile"
lef = "build/prf_tile/views/prf_tile.lef"
gds = "build/prf_tile/final/prf_tile.gds"
lib = { slow = "build/prf_tile/views/prf_tile_slow.lib", typical = "build/prf_tile/views/prf_tile_typical.lib", fast = "build/prf_tile/views/prf_tile_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after the floorplan, so the RTL ties scan_out low"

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

[[crossing]]
scheme = "other"
from = ["core_reset", "fab_reset"]
modes = ["shift"]
reason = "in shift every synchronizer flop takes its scan input, so neither reset is captured across the domains"

# POWER
# The bump array comes from flow/bumps.py with the die of the floorplan, 127.386 x 424.71 um.
[power]
workload = "test=workload,seed=1"
sources.VDD = [["M9", 33.693, 37.355], ["M9", 33.693, 137.355], ["M9", 33.693, 237.355], ["M9", 33.693, 337.355], ["M9", 83.693, 87.355], ["M9", 83.693, 187.355], ["M9", 83.693, 287.355], ["M9", 83.693, 387.355]]
sources.VSS = [["M9", 43.693, 87.355], ["M9", 43.693, 187.355], ["M9", 43.693, 287.355], ["M9", 43.693, 387.355], ["M9", 93.693, 37.355], ["M9", 93.693, 137.355], ["M9", 93.693, 237.355], ["M9", 93.693, 337.355]]
