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
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous pin, taken through the two-flop synchronizer u_core_reset_sync and used as a synchronous reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous pin, taken through the two-flop synchronizer u_ring_reset_sync and used as a synchronous reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "with scan_en high every synchronizer stage takes its scan input, so neither reset pin reaches a register"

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
# y = 25 + 50 j), each on the M9 straps of its rail under its 16 um pad.
[power]
sources.VDD = [
    ["M9", 18.9, 25.0], ["M9", 29.7, 25.0], ["M9", 72.9, 25.0], ["M9", 126.9, 25.0], ["M9", 170.1, 25.0],
    ["M9", 180.9, 25.0], ["M9", 224.1, 25.0], ["M9", 267.3, 25.0], ["M9", 278.1, 25.0], ["M9", 321.3, 25.0],
    ["M9", 332.1, 25.0], ["M9", 375.3, 25.0], ["M9", 418.5, 25.0], ["M9", 429.3, 25.0], ["M9", 472.5, 25.0],
    ["M9", 526.5, 25.0], ["M9", 18.9, 75.0], ["M9", 29.7, 75.0], ["M9", 72.9, 75.0], ["M9", 126.9, 75.0],
    ["M9", 170.1, 75.0], ["M9", 180.9, 75.0], ["M9", 224.1, 75.0], ["M9", 267.3, 75.0], ["M9", 278.1, 75.0],
    ["M9", 321.3, 75.0], ["M9", 332.1, 75.0], ["M9", 375.3, 75.0], ["M9", 418.5, 75.0], ["M9", 429.3, 75.0],
    ["M9", 472.5, 75.0], ["M9", 526.5, 75.0], ["M9", 18.9, 125.0], ["M9", 29.7, 125.0], ["M9", 72.9, 125.0],
    ["M9", 126.9, 125.0], ["M9", 170.1, 125.0], ["M9", 180.9, 125.0], ["M9", 224.1, 125.0],
    ["M9", 267.3, 125.0], ["M9", 278.1, 125.0], ["M9", 321.3, 125.0], ["M9", 332.1, 125.0],
    ["M9", 375.3, 125.0], ["M9", 418.5, 125.0], ["M9", 429.3, 125.0], ["M9", 472.5, 125.0],
    ["M9", 526.5, 125.0], ["M9", 18.9, 175.0], ["M9", 29.7, 175.0], ["M9", 72.9, 175.0],
    ["M9", 126.9, 175.0], ["M9", 170.1, 175.0], ["M9", 180.9, 175.0], ["M9", 224.1, 175.0],
    ["M9", 267.3, 175.0], ["M9", 278.1, 175.0], ["M9", 321.3, 175.0], ["M9", 332.1, 175.0],
    ["M9", 375.3, 175.0], ["M9", 418.5, 175.0], ["M9", 429.3, 175.0], ["M9", 472.5, 175.0],
    ["M9", 526.5, 175.0]
]
sources.VSS = [
    ["M9", 45.9, 25.0], ["M9", 56.7, 25.0], ["M9", 99.9, 25.0], ["M9", 143.1, 25.0], ["M9", 153.9, 25.0],
    ["M9", 197.1, 25.0], ["M9", 207.9, 25.0], ["M9", 251.1, 25.0], ["M9", 294.3, 25.0], ["M9", 305.1, 25.0],
    ["M9", 348.3, 25.0], ["M9", 402.3, 25.0], ["M9", 445.5, 25.0], ["M9", 456.3, 25.0], ["M9", 499.5, 25.0],
    ["M9", 542.7, 25.0], ["M9", 553.5, 25.0], ["M9", 45.9, 75.0], ["M9", 56.7, 75.0], ["M9", 99.9, 75.0],
    ["M9", 143.1, 75.0], ["M9", 153.9, 75.0], ["M9", 197.1, 75.0], ["M9", 207.9, 75.0], ["M9", 251.1, 75.0],
    ["M9", 294.3, 75.0], ["M9", 305.1, 75.0], ["M9", 348.3, 75.0], ["M9", 402.3, 75.0], ["M9", 445.5, 75.0],
    ["M9", 456.3, 75.0], ["M9", 499.5, 75.0], ["M9", 542.7, 75.0], ["M9", 553.5, 75.0], ["M9", 45.9, 125.0],
    ["M9", 56.7, 125.0], ["M9", 99.9, 125.0], ["M9", 143.1, 125.0], ["M9", 153.9, 125.0],
    ["M9", 197.1, 125.0], ["M9", 207.9, 125.0], ["M9", 251.1, 125.0], ["M9", 294.3, 125.0],
    ["M9", 305.1, 125.0], ["M9", 348.3, 125.0], ["M9", 402.3, 125.0], ["M9", 445.5, 125.0],
    ["M9", 456.3, 125.0], ["M9", 499.5, 125.0], ["M9", 542.7, 125.0], ["M9", 553.5, 125.0],
    ["M9", 45.9, 175.0], ["M9", 56.7, 175.0], ["M9", 99.9, 175.0], ["M9", 143.1, 175.0],
    ["M9", 153.9, 175.0], ["M9", 197.1, 175.0], ["M9", 207.9, 175.0], ["M9", 251.1, 175.0],
    ["M9", 294.3, 175.0], ["M9", 305.1, 175.0], ["M9", 348.3, 175.0], ["M9", 402.3, 175.0],
    ["M9", 445.5, 175.0], ["M9", 456.3, 175.0], ["M9", 499.5, 175.0], ["M9", 542.7, 175.0],
    ["M9", 553.5, 175.0]
]

[[coverage.exclude]]
module = "det_gram_store"
text = ["default: begin"]
reason = "reset sets a legal bank state and every transition leads to another, so no input reaches an unused state code"

[[coverage.exclude]]
module = "det_recur"
text = ["if (value[25:23] == {3{value[25]}}) begin", "return value[25] ? 24'sh800000 : 24'sh7fffff;"]
reason = "the residual's 24-bit saturation cannot be reached: fifteen products and the y term stay below 2^35, so the residual is below 2^21 at 15 fraction bits"
