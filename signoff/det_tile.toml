include = "signoff/det_tile.limits.toml"
design = "designs/det_tile.json"

[files]
synth = "build/det_tile/synth/det_tile.v"
def = "build/det_tile/final/det_tile.def"
gds = "build/det_tile/final/det_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/det_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/det_tile/shift.sdc"]

# every input goes to a pin register and every output leaves one, so the top's launch register and
# its wire take 40% of the period on each side; the earliest arrivals are what the top delivers at FF, less
# a share for skew between the two trees (both derivations are in the specification)
[[timing.port]]
name = ["row_data*"]
modes = ["func"]
input_ns = [0.024, 0.3556]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["bcast_*", "core_rst_n", "tile_index*"]
modes = ["func"]
input_ns = [0.040, 0.3556]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["row_data*"]
modes = ["shift"]
input_ns = [0.024, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["bcast_*", "core_rst_n", "tile_index*"]
modes = ["shift"]
input_ns = [0.040, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.015, 0.3556]
output_ns = [0.0, 0.3556]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.015, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched after global placement"

# the top's bench tests the tile where it stands, and needs the models of the top's SRAMs
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[coverage.exclude]]
module = "det_recur"
text = ["if (value[25:23] == {3{value[25]}}) begin", "return value[25] ? 24'sh800000 : 24'sh7fffff;"]
reason = "the residual's 24-bit saturation cannot be reached: fifteen products and the y term stay below 2^35, so the residual is below 2^21 at 15 fraction bits"
