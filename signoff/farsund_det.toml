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

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]
