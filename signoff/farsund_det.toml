include = "signoff/farsund_det.limits.toml"
design = "design.json"

[files]
synth = "build/farsund_det/synth/farsund_det.v"
def = "build/farsund_det/final/farsund_det.def"
gds = "build/farsund_det/final/farsund_det.gds"

[[mode]]
name = "func"
sdc = ["constraints/farsund_det/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/farsund_det/shift.sdc"]

# The kit ships these SRAMs with a typical view and no model of these pins, so the project's models stand in and
# the one view serves every corner.
[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["tb/macros/fakeregfile_128x64.sv"]

# the tile, hardened at its own level and simulated here as its RTL
[[macro]]
name = "det_tile"
lef = "build/det_tile/views/det_tile.lef"
gds = "build/det_tile/final/det_tile.gds"
lib = { slow = "build/det_tile/views/det_tile_ss.lib", typical = "build/det_tile/views/det_tile_tt.lib", fast = "build/det_tile/views/det_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after global placement"

# resets
# Both entries hold in the functional mode alone. The shift mode has no entry of its own: with scan_en high every
# synchronizer stage takes its scan input, and the crossing search passes over a mode that only shifts the chains.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous pin, taken through the two-flop synchronizer u_core_reset_sync and used as a synchronous reset, and through u_ring_node.u_core_pin_sync in the ring domain, where with the node in reset it marks a reset of the whole block, which sets the ring outputs low"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous pin, taken through the two-flop synchronizer u_ring_reset_sync for the ring domain, and through u_ring_node.u_ring_pin_sync by the core, which holds off the weight fetch while the ring is in reset"

# the ring
[[crossing]]
scheme = "synchroniser"
from = ["ring_strobe_in"]
reason = "the upstream node's strobe, used only behind u_ring_node.u_strobe_sync; the byte beside it is sampled every cycle and read a cycle after the strobe's change shows"

# weight fetch
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.fetch_req"]
reason = "fetch request, a level that the core holds until it sees the acknowledge, taken by u_ring_node.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.fetch_ack"]
reason = "fetch acknowledge, a level that the node holds until the request falls, taken by u_ring_node.u_ack_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.commit_pending"]
reason = "a level that asks the core for a new fetch, taken by u_ring_node.u_pending_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot_weights", "u_ring_node.snapshot_valid"]
reason = "the snapshot is held stable from a cycle before the acknowledge rises until the request falls, and the core takes it only on the synchronized acknowledge"

# The supply mesh is fed at bumps 50 um apart on each rail (VDD at x = 25 + 50 i, VSS at x = 50 + 50 i, both at
# y = 25 + 50 j). A bump's 16 um pad lands on the M9 straps of its rail beneath it, each taken at three points
# 6 um apart along the strap.
[power]
sources.VDD = [
    ["M9", 18.9, 19.0], ["M9", 18.9, 25.0], ["M9", 18.9, 31.0], ["M9", 29.7, 19.0], ["M9", 29.7, 25.0],
    ["M9", 29.7, 31.0], ["M9", 72.9, 19.0], ["M9", 72.9, 25.0], ["M9", 72.9, 31.0], ["M9", 126.9, 19.0],
    ["M9", 126.9, 25.0], ["M9", 126.9, 31.0], ["M9", 170.1, 19.0], ["M9", 170.1, 25.0], ["M9", 170.1, 31.0],
    ["M9", 180.9, 19.0], ["M9", 180.9, 25.0], ["M9", 180.9, 31.0], ["M9", 224.1, 19.0], ["M9", 224.1, 25.0],
    ["M9", 224.1, 31.0], ["M9", 267.3, 19.0], ["M9", 267.3, 25.0], ["M9", 267.3, 31.0], ["M9", 278.1, 19.0],
    ["M9", 278.1, 25.0], ["M9", 278.1, 31.0], ["M9", 321.3, 19.0], ["M9", 321.3, 25.0], ["M9", 321.3, 31.0],
    ["M9", 332.1, 19.0], ["M9", 332.1, 25.0], ["M9", 332.1, 31.0], ["M9", 375.3, 19.0], ["M9", 375.3, 25.0],
    ["M9", 375.3, 31.0], ["M9", 418.5, 19.0], ["M9", 418.5, 25.0], ["M9", 418.5, 31.0], ["M9", 429.3, 19.0],
    ["M9", 429.3, 25.0], ["M9", 429.3, 31.0], ["M9", 472.5, 19.0], ["M9", 472.5, 25.0], ["M9", 472.5, 31.0],
    ["M9", 526.5, 19.0], ["M9", 526.5, 25.0], ["M9", 526.5, 31.0], ["M9", 18.9, 69.0], ["M9", 18.9, 75.0],
    ["M9", 18.9, 81.0], ["M9", 29.7, 69.0], ["M9", 29.7, 75.0], ["M9", 29.7, 81.0], ["M9", 72.9, 69.0],
    ["M9", 72.9, 75.0], ["M9", 72.9, 81.0], ["M9", 126.9, 69.0], ["M9", 126.9, 75.0], ["M9", 126.9, 81.0],
    ["M9", 170.1, 69.0], ["M9", 170.1, 75.0], ["M9", 170.1, 81.0], ["M9", 180.9, 69.0], ["M9", 180.9, 75.0],
    ["M9", 180.9, 81.0], ["M9", 224.1, 69.0], ["M9", 224.1, 75.0], ["M9", 224.1, 81.0], ["M9", 267.3, 69.0],
    ["M9", 267.3, 75.0], ["M9", 267.3, 81.0], ["M9", 278.1, 69.0], ["M9", 278.1, 75.0], ["M9", 278.1, 81.0],
    ["M9", 321.3, 69.0], ["M9", 321.3, 75.0], ["M9", 321.3, 81.0], ["M9", 332.1, 69.0], ["M9", 332.1, 75.0],
    ["M9", 332.1, 81.0], ["M9", 375.3, 69.0], ["M9", 375.3, 75.0], ["M9", 375.3, 81.0], ["M9", 418.5, 69.0],
    ["M9", 418.5, 75.0], ["M9", 418.5, 81.0], ["M9", 429.3, 69.0], ["M9", 429.3, 75.0], ["M9", 429.3, 81.0],
    ["M9", 472.5, 69.0], ["M9", 472.5, 75.0], ["M9", 472.5, 81.0], ["M9", 526.5, 69.0], ["M9", 526.5, 75.0],
    ["M9", 526.5, 81.0], ["M9", 18.9, 119.0], ["M9", 18.9, 125.0], ["M9", 18.9, 131.0], ["M9", 29.7, 119.0],
    ["M9", 29.7, 125.0], ["M9", 29.7, 131.0], ["M9", 72.9, 119.0], ["M9", 72.9, 125.0], ["M9", 72.9, 131.0],
    ["M9", 126.9, 119.0], ["M9", 126.9, 125.0], ["M9", 126.9, 131.0], ["M9", 170.1, 119.0],
    ["M9", 170.1, 125.0], ["M9", 170.1, 131.0], ["M9", 180.9, 119.0], ["M9", 180.9, 125.0],
    ["M9", 180.9, 131.0], ["M9", 224.1, 119.0], ["M9", 224.1, 125.0], ["M9", 224.1, 131.0],
    ["M9", 267.3, 119.0], ["M9", 267.3, 125.0], ["M9", 267.3, 131.0], ["M9", 278.1, 119.0],
    ["M9", 278.1, 125.0], ["M9", 278.1, 131.0], ["M9", 321.3, 119.0], ["M9", 321.3, 125.0],
    ["M9", 321.3, 131.0], ["M9", 332.1, 119.0], ["M9", 332.1, 125.0], ["M9", 332.1, 131.0],
    ["M9", 375.3, 119.0], ["M9", 375.3, 125.0], ["M9", 375.3, 131.0], ["M9", 418.5, 119.0],
    ["M9", 418.5, 125.0], ["M9", 418.5, 131.0], ["M9", 429.3, 119.0], ["M9", 429.3, 125.0],
    ["M9", 429.3, 131.0], ["M9", 472.5, 119.0], ["M9", 472.5, 125.0], ["M9", 472.5, 131.0],
    ["M9", 526.5, 119.0], ["M9", 526.5, 125.0], ["M9", 526.5, 131.0], ["M9", 18.9, 169.0], ["M9", 18.9, 175.0],
    ["M9", 18.9, 181.0], ["M9", 29.7, 169.0], ["M9", 29.7, 175.0], ["M9", 29.7, 181.0], ["M9", 72.9, 169.0],
    ["M9", 72.9, 175.0], ["M9", 72.9, 181.0], ["M9", 126.9, 169.0], ["M9", 126.9, 175.0], ["M9", 126.9, 181.0],
    ["M9", 170.1, 169.0], ["M9", 170.1, 175.0], ["M9", 170.1, 181.0], ["M9", 180.9, 169.0],
    ["M9", 180.9, 175.0], ["M9", 180.9, 181.0], ["M9", 224.1, 169.0], ["M9", 224.1, 175.0],
    ["M9", 224.1, 181.0], ["M9", 267.3, 169.0], ["M9", 267.3, 175.0], ["M9", 267.3, 181.0],
    ["M9", 278.1, 169.0], ["M9", 278.1, 175.0], ["M9", 278.1, 181.0], ["M9", 321.3, 169.0],
    ["M9", 321.3, 175.0], ["M9", 321.3, 181.0], ["M9", 332.1, 169.0], ["M9", 332.1, 175.0],
    ["M9", 332.1, 181.0], ["M9", 375.3, 169.0], ["M9", 375.3, 175.0], ["M9", 375.3, 181.0],
    ["M9", 418.5, 169.0], ["M9", 418.5, 175.0], ["M9", 418.5, 181.0], ["M9", 429.3, 169.0],
    ["M9", 429.3, 175.0], ["M9", 429.3, 181.0], ["M9", 472.5, 169.0], ["M9", 472.5, 175.0],
    ["M9", 472.5, 181.0], ["M9", 526.5, 169.0], ["M9", 526.5, 175.0], ["M9", 526.5, 181.0]
]
sources.VSS = [
    ["M9", 45.9, 19.0], ["M9", 45.9, 25.0], ["M9", 45.9, 31.0], ["M9", 56.7, 19.0], ["M9", 56.7, 25.0],
    ["M9", 56.7, 31.0], ["M9", 99.9, 19.0], ["M9", 99.9, 25.0], ["M9", 99.9, 31.0], ["M9", 143.1, 19.0],
    ["M9", 143.1, 25.0], ["M9", 143.1, 31.0], ["M9", 153.9, 19.0], ["M9", 153.9, 25.0], ["M9", 153.9, 31.0],
    ["M9", 197.1, 19.0], ["M9", 197.1, 25.0], ["M9", 197.1, 31.0], ["M9", 207.9, 19.0], ["M9", 207.9, 25.0],
    ["M9", 207.9, 31.0], ["M9", 251.1, 19.0], ["M9", 251.1, 25.0], ["M9", 251.1, 31.0], ["M9", 294.3, 19.0],
    ["M9", 294.3, 25.0], ["M9", 294.3, 31.0], ["M9", 305.1, 19.0], ["M9", 305.1, 25.0], ["M9", 305.1, 31.0],
    ["M9", 348.3, 19.0], ["M9", 348.3, 25.0], ["M9", 348.3, 31.0], ["M9", 402.3, 19.0], ["M9", 402.3, 25.0],
    ["M9", 402.3, 31.0], ["M9", 445.5, 19.0], ["M9", 445.5, 25.0], ["M9", 445.5, 31.0], ["M9", 456.3, 19.0],
    ["M9", 456.3, 25.0], ["M9", 456.3, 31.0], ["M9", 499.5, 19.0], ["M9", 499.5, 25.0], ["M9", 499.5, 31.0],
    ["M9", 542.7, 19.0], ["M9", 542.7, 25.0], ["M9", 542.7, 31.0], ["M9", 553.5, 19.0], ["M9", 553.5, 25.0],
    ["M9", 553.5, 31.0], ["M9", 45.9, 69.0], ["M9", 45.9, 75.0], ["M9", 45.9, 81.0], ["M9", 56.7, 69.0],
    ["M9", 56.7, 75.0], ["M9", 56.7, 81.0], ["M9", 99.9, 69.0], ["M9", 99.9, 75.0], ["M9", 99.9, 81.0],
    ["M9", 143.1, 69.0], ["M9", 143.1, 75.0], ["M9", 143.1, 81.0], ["M9", 153.9, 69.0], ["M9", 153.9, 75.0],
    ["M9", 153.9, 81.0], ["M9", 197.1, 69.0], ["M9", 197.1, 75.0], ["M9", 197.1, 81.0], ["M9", 207.9, 69.0],
    ["M9", 207.9, 75.0], ["M9", 207.9, 81.0], ["M9", 251.1, 69.0], ["M9", 251.1, 75.0], ["M9", 251.1, 81.0],
    ["M9", 294.3, 69.0], ["M9", 294.3, 75.0], ["M9", 294.3, 81.0], ["M9", 305.1, 69.0], ["M9", 305.1, 75.0],
    ["M9", 305.1, 81.0], ["M9", 348.3, 69.0], ["M9", 348.3, 75.0], ["M9", 348.3, 81.0], ["M9", 402.3, 69.0],
    ["M9", 402.3, 75.0], ["M9", 402.3, 81.0], ["M9", 445.5, 69.0], ["M9", 445.5, 75.0], ["M9", 445.5, 81.0],
    ["M9", 456.3, 69.0], ["M9", 456.3, 75.0], ["M9", 456.3, 81.0], ["M9", 499.5, 69.0], ["M9", 499.5, 75.0],
    ["M9", 499.5, 81.0], ["M9", 542.7, 69.0], ["M9", 542.7, 75.0], ["M9", 542.7, 81.0], ["M9", 553.5, 69.0],
    ["M9", 553.5, 75.0], ["M9", 553.5, 81.0], ["M9", 45.9, 119.0], ["M9", 45.9, 125.0], ["M9", 45.9, 131.0],
    ["M9", 56.7, 119.0], ["M9", 56.7, 125.0], ["M9", 56.7, 131.0], ["M9", 99.9, 119.0], ["M9", 99.9, 125.0],
    ["M9", 99.9, 131.0], ["M9", 143.1, 119.0], ["M9", 143.1, 125.0], ["M9", 143.1, 131.0],
    ["M9", 153.9, 119.0], ["M9", 153.9, 125.0], ["M9", 153.9, 131.0], ["M9", 197.1, 119.0],
    ["M9", 197.1, 125.0], ["M9", 197.1, 131.0], ["M9", 207.9, 119.0], ["M9", 207.9, 125.0],
    ["M9", 207.9, 131.0], ["M9", 251.1, 119.0], ["M9", 251.1, 125.0], ["M9", 251.1, 131.0],
    ["M9", 294.3, 119.0], ["M9", 294.3, 125.0], ["M9", 294.3, 131.0], ["M9", 305.1, 119.0],
    ["M9", 305.1, 125.0], ["M9", 305.1, 131.0], ["M9", 348.3, 119.0], ["M9", 348.3, 125.0],
    ["M9", 348.3, 131.0], ["M9", 402.3, 119.0], ["M9", 402.3, 125.0], ["M9", 402.3, 131.0],
    ["M9", 445.5, 119.0], ["M9", 445.5, 125.0], ["M9", 445.5, 131.0], ["M9", 456.3, 119.0],
    ["M9", 456.3, 125.0], ["M9", 456.3, 131.0], ["M9", 499.5, 119.0], ["M9", 499.5, 125.0],
    ["M9", 499.5, 131.0], ["M9", 542.7, 119.0], ["M9", 542.7, 125.0], ["M9", 542.7, 131.0],
    ["M9", 553.5, 119.0], ["M9", 553.5, 125.0], ["M9", 553.5, 131.0], ["M9", 45.9, 169.0], ["M9", 45.9, 175.0],
    ["M9", 45.9, 181.0], ["M9", 56.7, 169.0], ["M9", 56.7, 175.0], ["M9", 56.7, 181.0], ["M9", 99.9, 169.0],
    ["M9", 99.9, 175.0], ["M9", 99.9, 181.0], ["M9", 143.1, 169.0], ["M9", 143.1, 175.0], ["M9", 143.1, 181.0],
    ["M9", 153.9, 169.0], ["M9", 153.9, 175.0], ["M9", 153.9, 181.0], ["M9", 197.1, 169.0],
    ["M9", 197.1, 175.0], ["M9", 197.1, 181.0], ["M9", 207.9, 169.0], ["M9", 207.9, 175.0],
    ["M9", 207.9, 181.0], ["M9", 251.1, 169.0], ["M9", 251.1, 175.0], ["M9", 251.1, 181.0],
    ["M9", 294.3, 169.0], ["M9", 294.3, 175.0], ["M9", 294.3, 181.0], ["M9", 305.1, 169.0],
    ["M9", 305.1, 175.0], ["M9", 305.1, 181.0], ["M9", 348.3, 169.0], ["M9", 348.3, 175.0],
    ["M9", 348.3, 181.0], ["M9", 402.3, 169.0], ["M9", 402.3, 175.0], ["M9", 402.3, 181.0],
    ["M9", 445.5, 169.0], ["M9", 445.5, 175.0], ["M9", 445.5, 181.0], ["M9", 456.3, 169.0],
    ["M9", 456.3, 175.0], ["M9", 456.3, 181.0], ["M9", 499.5, 169.0], ["M9", 499.5, 175.0],
    ["M9", 499.5, 181.0], ["M9", 542.7, 169.0], ["M9", 542.7, 175.0], ["M9", 542.7, 181.0],
    ["M9", 553.5, 169.0], ["M9", 553.5, 175.0], ["M9", 553.5, 181.0]
]

# the symbol port's testbench: sym_ready toggling every cycle, a stall on each beat, a core reset on a held beat
[[extra_bench]]
top = "sym_port_tb"
files = ["tb/det_ref_pkg.sv", "tb/det_core_agent.sv", "tb/det_ring_master.sv", "tb/sym_port_tb.sv"]
plusargs = ["+test=toggle", "+test=beat_stall", "+test=held_reset"]

# the ring node leaving a reset of the whole block, with a read of ID at each quarter-cycle offset from the ring pin's rise
[[extra_bench]]
top = "ring_block_reset_tb"
files = ["tb/det_ring_master.sv", "tb/ring_block_reset_tb.sv"]
plusargs = ["+test=block_reset"]
