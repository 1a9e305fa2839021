include = "signoff/prf_top.limits.toml"
design = "designs/prf_top_950.json"

[files]
synth = "build/prf_top_950/synth/prf_top.v"
def = "build/prf_top_950/final/prf_top.def"
gds = "build/prf_top_950/final/prf_top.gds"

# GOALS OF THE 950 MHZ GRADE
# Set before the grade's first layout. Setup and hold at that period, in
# every mode at SS and FF, are the sign-off's own checks.
[[goal]]
figure = "period_ns"
max = 1.052

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prf_top_950_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_top_950_shift.sdc"]

# TILES
[[macro]]
name = "prf_tile"
lef = "build/prf_tile_950/views/prf_tile.lef"
gds = "build/prf_tile_950/final/prf_tile.gds"
lib = { slow = "build/prf_tile_950/views/prf_tile_slow.lib", typical = "build/prf_tile_950/views/prf_tile_typical.lib", fast = "build/prf_tile_950/views/prf_tile_fast.lib" }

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
# The bump array comes from flow/bumps.py with the die of the grade's floorplan, 127.494 x 427.14 um.
[power]
workload = "test=workload,seed=1"
sources.VDD = [["M9", 27.809, 27.570], ["M9", 27.809, 31.237], ["M9", 27.809, 34.903], ["M9", 27.809, 38.570], ["M9", 27.809, 42.237], ["M9", 27.809, 45.903], ["M9", 27.809, 49.570], ["M9", 34.059, 27.570], ["M9", 34.059, 31.237], ["M9", 34.059, 34.903], ["M9", 34.059, 38.570], ["M9", 34.059, 42.237], ["M9", 34.059, 45.903], ["M9", 34.059, 49.570], ["M9", 40.309, 27.570], ["M9", 40.309, 31.237], ["M9", 40.309, 34.903], ["M9", 40.309, 38.570], ["M9", 40.309, 42.237], ["M9", 40.309, 45.903], ["M9", 40.309, 49.570], ["M9", 46.559, 27.570], ["M9", 46.559, 31.237], ["M9", 46.559, 34.903], ["M9", 46.559, 38.570], ["M9", 46.559, 42.237], ["M9", 46.559, 45.903], ["M9", 46.559, 49.570], ["M9", 27.809, 127.570], ["M9", 27.809, 131.237], ["M9", 27.809, 134.903], ["M9", 27.809, 138.570], ["M9", 27.809, 142.237], ["M9", 27.809, 145.903], ["M9", 27.809, 149.570], ["M9", 34.059, 127.570], ["M9", 34.059, 131.237], ["M9", 34.059, 134.903], ["M9", 34.059, 138.570], ["M9", 34.059, 142.237], ["M9", 34.059, 145.903], ["M9", 34.059, 149.570], ["M9", 40.309, 127.570], ["M9", 40.309, 131.237], ["M9", 40.309, 134.903], ["M9", 40.309, 138.570], ["M9", 40.309, 142.237], ["M9", 40.309, 145.903], ["M9", 40.309, 149.570], ["M9", 46.559, 127.570], ["M9", 46.559, 131.237], ["M9", 46.559, 134.903], ["M9", 46.559, 138.570], ["M9", 46.559, 142.237], ["M9", 46.559, 145.903], ["M9", 46.559, 149.570], ["M9", 27.809, 227.570], ["M9", 27.809, 231.237], ["M9", 27.809, 234.903], ["M9", 27.809, 238.570], ["M9", 27.809, 242.237], ["M9", 27.809, 245.903], ["M9", 27.809, 249.570], ["M9", 34.059, 227.570], ["M9", 34.059, 231.237], ["M9", 34.059, 234.903], ["M9", 34.059, 238.570], ["M9", 34.059, 242.237], ["M9", 34.059, 245.903], ["M9", 34.059, 249.570], ["M9", 40.309, 227.570], ["M9", 40.309, 231.237], ["M9", 40.309, 234.903], ["M9", 40.309, 238.570], ["M9", 40.309, 242.237], ["M9", 40.309, 245.903], ["M9", 40.309, 249.570], ["M9", 46.559, 227.570], ["M9", 46.559, 231.237], ["M9", 46.559, 234.903], ["M9", 46.559, 238.570], ["M9", 46.559, 242.237], ["M9", 46.559, 245.903], ["M9", 46.559, 249.570], ["M9", 27.809, 327.570], ["M9", 27.809, 331.237], ["M9", 27.809, 334.903], ["M9", 27.809, 338.570], ["M9", 27.809, 342.237], ["M9", 27.809, 345.903], ["M9", 27.809, 349.570], ["M9", 34.059, 327.570], ["M9", 34.059, 331.237], ["M9", 34.059, 334.903], ["M9", 34.059, 338.570], ["M9", 34.059, 342.237], ["M9", 34.059, 345.903], ["M9", 34.059, 349.570], ["M9", 40.309, 327.570], ["M9", 40.309, 331.237], ["M9", 40.309, 334.903], ["M9", 40.309, 338.570], ["M9", 40.309, 342.237], ["M9", 40.309, 345.903], ["M9", 40.309, 349.570], ["M9", 46.559, 327.570], ["M9", 46.559, 331.237], ["M9", 46.559, 334.903], ["M9", 46.559, 338.570], ["M9", 46.559, 342.237], ["M9", 46.559, 345.903], ["M9", 46.559, 349.570], ["M9", 77.809, 77.570], ["M9", 77.809, 81.237], ["M9", 77.809, 84.903], ["M9", 77.809, 88.570], ["M9", 77.809, 92.237], ["M9", 77.809, 95.903], ["M9", 77.809, 99.570], ["M9", 84.059, 77.570], ["M9", 84.059, 81.237], ["M9", 84.059, 84.903], ["M9", 84.059, 88.570], ["M9", 84.059, 92.237], ["M9", 84.059, 95.903], ["M9", 84.059, 99.570], ["M9", 90.309, 77.570], ["M9", 90.309, 81.237], ["M9", 90.309, 84.903], ["M9", 90.309, 88.570], ["M9", 90.309, 92.237], ["M9", 90.309, 95.903], ["M9", 90.309, 99.570], ["M9", 96.559, 77.570], ["M9", 96.559, 81.237], ["M9", 96.559, 84.903], ["M9", 96.559, 88.570], ["M9", 96.559, 92.237], ["M9", 96.559, 95.903], ["M9", 96.559, 99.570], ["M9", 77.809, 177.570], ["M9", 77.809, 181.237], ["M9", 77.809, 184.903], ["M9", 77.809, 188.570], ["M9", 77.809, 192.237], ["M9", 77.809, 195.903], ["M9", 77.809, 199.570], ["M9", 84.059, 177.570], ["M9", 84.059, 181.237], ["M9", 84.059, 184.903], ["M9", 84.059, 188.570], ["M9", 84.059, 192.237], ["M9", 84.059, 195.903], ["M9", 84.059, 199.570], ["M9", 90.309, 177.570], ["M9", 90.309, 181.237], ["M9", 90.309, 184.903], ["M9", 90.309, 188.570], ["M9", 90.309, 192.237], ["M9", 90.309, 195.903], ["M9", 90.309, 199.570], ["M9", 96.559, 177.570], ["M9", 96.559, 181.237], ["M9", 96.559, 184.903], ["M9", 96.559, 188.570], ["M9", 96.559, 192.237], ["M9", 96.559, 195.903], ["M9", 96.559, 199.570], ["M9", 77.809, 277.570], ["M9", 77.809, 281.237], ["M9", 77.809, 284.903], ["M9", 77.809, 288.570], ["M9", 77.809, 292.237], ["M9", 77.809, 295.903], ["M9", 77.809, 299.570], ["M9", 84.059, 277.570], ["M9", 84.059, 281.237], ["M9", 84.059, 284.903], ["M9", 84.059, 288.570], ["M9", 84.059, 292.237], ["M9", 84.059, 295.903], ["M9", 84.059, 299.570], ["M9", 90.309, 277.570], ["M9", 90.309, 281.237], ["M9", 90.309, 284.903], ["M9", 90.309, 288.570], ["M9", 90.309, 292.237], ["M9", 90.309, 295.903], ["M9", 90.309, 299.570], ["M9", 96.559, 277.570], ["M9", 96.559, 281.237], ["M9", 96.559, 284.903], ["M9", 96.559, 288.570], ["M9", 96.559, 292.237], ["M9", 96.559, 295.903], ["M9", 96.559, 299.570], ["M9", 77.809, 377.570], ["M9", 77.809, 381.237], ["M9", 77.809, 384.903], ["M9", 77.809, 388.570], ["M9", 77.809, 392.237], ["M9", 77.809, 395.903], ["M9", 77.809, 399.570], ["M9", 84.059, 377.570], ["M9", 84.059, 381.237], ["M9", 84.059, 384.903], ["M9", 84.059, 388.570], ["M9", 84.059, 392.237], ["M9", 84.059, 395.903], ["M9", 84.059, 399.570], ["M9", 90.309, 377.570], ["M9", 90.309, 381.237], ["M9", 90.309, 384.903], ["M9", 90.309, 388.570], ["M9", 90.309, 392.237], ["M9", 90.309, 395.903], ["M9", 90.309, 399.570], ["M9", 96.559, 377.570], ["M9", 96.559, 381.237], ["M9", 96.559, 384.903], ["M9", 96.559, 388.570], ["M9", 96.559, 392.237], ["M9", 96.559, 395.903], ["M9", 96.559, 399.570]]
sources.VSS = [["M9", 30.934, 77.570], ["M9", 30.934, 81.237], ["M9", 30.934, 84.903], ["M9", 30.934, 88.570], ["M9", 30.934, 92.237], ["M9", 30.934, 95.903], ["M9", 30.934, 99.570], ["M9", 37.184, 77.570], ["M9", 37.184, 81.237], ["M9", 37.184, 84.903], ["M9", 37.184, 88.570], ["M9", 37.184, 92.237], ["M9", 37.184, 95.903], ["M9", 37.184, 99.570], ["M9", 43.434, 77.570], ["M9", 43.434, 81.237], ["M9", 43.434, 84.903], ["M9", 43.434, 88.570], ["M9", 43.434, 92.237], ["M9", 43.434, 95.903], ["M9", 43.434, 99.570], ["M9", 49.684, 77.570], ["M9", 49.684, 81.237], ["M9", 49.684, 84.903], ["M9", 49.684, 88.570], ["M9", 49.684, 92.237], ["M9", 49.684, 95.903], ["M9", 49.684, 99.570], ["M9", 30.934, 177.570], ["M9", 30.934, 181.237], ["M9", 30.934, 184.903], ["M9", 30.934, 188.570], ["M9", 30.934, 192.237], ["M9", 30.934, 195.903], ["M9", 30.934, 199.570], ["M9", 37.184, 177.570], ["M9", 37.184, 181.237], ["M9", 37.184, 184.903], ["M9", 37.184, 188.570], ["M9", 37.184, 192.237], ["M9", 37.184, 195.903], ["M9", 37.184, 199.570], ["M9", 43.434, 177.570], ["M9", 43.434, 181.237], ["M9", 43.434, 184.903], ["M9", 43.434, 188.570], ["M9", 43.434, 192.237], ["M9", 43.434, 195.903], ["M9", 43.434, 199.570], ["M9", 49.684, 177.570], ["M9", 49.684, 181.237], ["M9", 49.684, 184.903], ["M9", 49.684, 188.570], ["M9", 49.684, 192.237], ["M9", 49.684, 195.903], ["M9", 49.684, 199.570], ["M9", 30.934, 277.570], ["M9", 30.934, 281.237], ["M9", 30.934, 284.903], ["M9", 30.934, 288.570], ["M9", 30.934, 292.237], ["M9", 30.934, 295.903], ["M9", 30.934, 299.570], ["M9", 37.184, 277.570], ["M9", 37.184, 281.237], ["M9", 37.184, 284.903], ["M9", 37.184, 288.570], ["M9", 37.184, 292.237], ["M9", 37.184, 295.903], ["M9", 37.184, 299.570], ["M9", 43.434, 277.570], ["M9", 43.434, 281.237], ["M9", 43.434, 284.903], ["M9", 43.434, 288.570], ["M9", 43.434, 292.237], ["M9", 43.434, 295.903], ["M9", 43.434, 299.570], ["M9", 49.684, 277.570], ["M9", 49.684, 281.237], ["M9", 49.684, 284.903], ["M9", 49.684, 288.570], ["M9", 49.684, 292.237], ["M9", 49.684, 295.903], ["M9", 49.684, 299.570], ["M9", 30.934, 377.570], ["M9", 30.934, 381.237], ["M9", 30.934, 384.903], ["M9", 30.934, 388.570], ["M9", 30.934, 392.237], ["M9", 30.934, 395.903], ["M9", 30.934, 399.570], ["M9", 37.184, 377.570], ["M9", 37.184, 381.237], ["M9", 37.184, 384.903], ["M9", 37.184, 388.570], ["M9", 37.184, 392.237], ["M9", 37.184, 395.903], ["M9", 37.184, 399.570], ["M9", 43.434, 377.570], ["M9", 43.434, 381.237], ["M9", 43.434, 384.903], ["M9", 43.434, 388.570], ["M9", 43.434, 392.237], ["M9", 43.434, 395.903], ["M9", 43.434, 399.570], ["M9", 49.684, 377.570], ["M9", 49.684, 381.237], ["M9", 49.684, 384.903], ["M9", 49.684, 388.570], ["M9", 49.684, 392.237], ["M9", 49.684, 395.903], ["M9", 49.684, 399.570], ["M9", 80.934, 27.570], ["M9", 80.934, 31.237], ["M9", 80.934, 34.903], ["M9", 80.934, 38.570], ["M9", 80.934, 42.237], ["M9", 80.934, 45.903], ["M9", 80.934, 49.570], ["M9", 87.184, 27.570], ["M9", 87.184, 31.237], ["M9", 87.184, 34.903], ["M9", 87.184, 38.570], ["M9", 87.184, 42.237], ["M9", 87.184, 45.903], ["M9", 87.184, 49.570], ["M9", 93.434, 27.570], ["M9", 93.434, 31.237], ["M9", 93.434, 34.903], ["M9", 93.434, 38.570], ["M9", 93.434, 42.237], ["M9", 93.434, 45.903], ["M9", 93.434, 49.570], ["M9", 99.684, 27.570], ["M9", 99.684, 31.237], ["M9", 99.684, 34.903], ["M9", 99.684, 38.570], ["M9", 99.684, 42.237], ["M9", 99.684, 45.903], ["M9", 99.684, 49.570], ["M9", 80.934, 127.570], ["M9", 80.934, 131.237], ["M9", 80.934, 134.903], ["M9", 80.934, 138.570], ["M9", 80.934, 142.237], ["M9", 80.934, 145.903], ["M9", 80.934, 149.570], ["M9", 87.184, 127.570], ["M9", 87.184, 131.237], ["M9", 87.184, 134.903], ["M9", 87.184, 138.570], ["M9", 87.184, 142.237], ["M9", 87.184, 145.903], ["M9", 87.184, 149.570], ["M9", 93.434, 127.570], ["M9", 93.434, 131.237], ["M9", 93.434, 134.903], ["M9", 93.434, 138.570], ["M9", 93.434, 142.237], ["M9", 93.434, 145.903], ["M9", 93.434, 149.570], ["M9", 99.684, 127.570], ["M9", 99.684, 131.237], ["M9", 99.684, 134.903], ["M9", 99.684, 138.570], ["M9", 99.684, 142.237], ["M9", 99.684, 145.903], ["M9", 99.684, 149.570], ["M9", 80.934, 227.570], ["M9", 80.934, 231.237], ["M9", 80.934, 234.903], ["M9", 80.934, 238.570], ["M9", 80.934, 242.237], ["M9", 80.934, 245.903], ["M9", 80.934, 249.570], ["M9", 87.184, 227.570], ["M9", 87.184, 231.237], ["M9", 87.184, 234.903], ["M9", 87.184, 238.570], ["M9", 87.184, 242.237], ["M9", 87.184, 245.903], ["M9", 87.184, 249.570], ["M9", 93.434, 227.570], ["M9", 93.434, 231.237], ["M9", 93.434, 234.903], ["M9", 93.434, 238.570], ["M9", 93.434, 242.237], ["M9", 93.434, 245.903], ["M9", 93.434, 249.570], ["M9", 99.684, 227.570], ["M9", 99.684, 231.237], ["M9", 99.684, 234.903], ["M9", 99.684, 238.570], ["M9", 99.684, 242.237], ["M9", 99.684, 245.903], ["M9", 99.684, 249.570], ["M9", 80.934, 327.570], ["M9", 80.934, 331.237], ["M9", 80.934, 334.903], ["M9", 80.934, 338.570], ["M9", 80.934, 342.237], ["M9", 80.934, 345.903], ["M9", 80.934, 349.570], ["M9", 87.184, 327.570], ["M9", 87.184, 331.237], ["M9", 87.184, 334.903], ["M9", 87.184, 338.570], ["M9", 87.184, 342.237], ["M9", 87.184, 345.903], ["M9", 87.184, 349.570], ["M9", 93.434, 327.570], ["M9", 93.434, 331.237], ["M9", 93.434, 334.903], ["M9", 93.434, 338.570], ["M9", 93.434, 342.237], ["M9", 93.434, 345.903], ["M9", 93.434, 349.570], ["M9", 99.684, 327.570], ["M9", 99.684, 331.237], ["M9", 99.684, 334.903], ["M9", 99.684, 338.570], ["M9", 99.684, 342.237], ["M9", 99.684, 345.903], ["M9", 99.684, 349.570]]

# FAULTS
# The grade's own checks on the block, each planted with a fault in a copy
# of the build.
[[fault]]
name = "grade_flat_late_path"
build = "python3 tests/faults/heavy_net.py build/prf_top_950/final/prf_top.spef 'iss_dst_preg[5]' 30"
command = "make grade-flat-timing THREADS=4"
says = "flat SS: setup -"
needs = ["build/prf_tile_950/final/prf_tile.v", "build/prf_top_950/final/prf_top.v", "build/prf_tile_950/final/prf_tile.spef", "build/prf_top_950/final/prf_top.spef"]
release = true

[[fault]]
name = "grade_top_chain_inputs_swapped"
build = "python3 scripts/break_chain.py --netlist build/prf_top_950/final/prf_top.v --chains build/prf_top_950/place/scan_chains.txt --chain 32 --position 100 --out build/prf_top_950/final/prf_top.v"
command = "make grade-check-top-chains THREADS=4"
says = "chain 32 breaks at position 100"
needs = ["build/prf_top_950/final/prf_top.v", "build/prf_top_950/place/scan_chains.txt"]

[[fault]]
name = "grade_top_scan_inputs_swapped"
build = "python3 scripts/break_chain.py --netlist build/prf_top_950/final/prf_top.v --chains build/prf_top_950/place/scan_chains.txt --chain 32 --position 100 --out build/prf_top_950/final/prf_top.v"
command = "make grade-scan-shift THREADS=4"
says = "FAIL chain 32 has"
needs = ["build/prf_tile_950/final/prf_tile.v", "build/prf_top_950/final/prf_top.v", "build/prf_tile_950/place/scan_chains.txt", "build/prf_top_950/place/scan_chains.txt"]

[[fault]]
name = "grade_reset_output_unknown"
build = "python3 tests/faults/hold_unknown.py --netlist build/prf_top_950/final/prf_top.v --port 'opd_valid[0]'"
command = "make grade-reset-sim-final THREADS=4"
says = "FAIL opd_valid unknown or wrong"
needs = ["build/prf_tile_950/final/prf_tile.v", "build/prf_top_950/final/prf_top.v"]

[[fault]]
name = "grade_view_pin_capacitance_lost"
build = "python3 tests/faults/lib_pin_capacitance.py --lib build/handoff_950/prf_top_slow.lib --pin ahb_hreadyout"
command = "make grade-handoff-arcs THREADS=4"
says = "FAULT SS ahb_hreadyout setup"
needs = ["build/handoff_950/prf_top_slow.lib", "build/handoff_950/prf_top_fast.lib", "build/handoff_950/prf_tile_slow.lib", "build/handoff_950/prf_tile_fast.lib", "build/prf_tile_950/final/prf_tile.v", "build/prf_top_950/final/prf_top.v", "build/prf_tile_950/final/prf_tile.spef", "build/prf_top_950/final/prf_top.spef"]
release = true

# HAND-OFF VIEWS OF RELEASE 1.2
[[rebuilt]]
committed = "handoff/release-1.2/prf_top.lef"
built = "build/handoff_950/prf_top.lef"

[[rebuilt]]
committed = "handoff/release-1.2/prf_top_scan_chains.txt"
built = "build/handoff_950/prf_top_scan_chains.txt"

[[rebuilt]]
committed = "handoff/release-1.2/prf_top_func.sdc"
built = "build/handoff_950/prf_top_func.sdc"

[[rebuilt]]
committed = "handoff/release-1.2/prf_top_shift.sdc"
built = "build/handoff_950/prf_top_shift.sdc"

[[rebuilt]]
committed = "handoff/release-1.2/prf_top_bumps.txt"
built = "build/handoff_950/prf_top_bumps.txt"

[[rebuilt]]
committed = "handoff/release-1.2/manifest.txt"
built = "build/handoff_950/manifest.txt"

# POWER AT THE GRADE'S PERIOD
# The power report rejects bench runs made at release 1.1's period.
[[fault]]
name = "power_runs_at_release_period"
build = "python3 tests/faults/bench_period.py --period-ns 1.176 build/power_950/window.log build/power_950/workload.sim.log build/power_950/half.sim.log build/power_950/idle.sim.log"
command = "make grade-power-report THREADS=4"
says = "FAIL period workload: the bench ran at 1.176 ns"
needs = ["build/power_950/window.log", "build/power_950/workload.sim.log", "build/power_950/half.sim.log", "build/power_950/idle.sim.log", "build/power_950/TT-flow/workload.power.log", "build/power_950/TT-flow/half.power.log", "build/power_950/TT-flow/idle.power.log"]
