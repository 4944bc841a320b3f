include = "signoff/prbx.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/prbx.v"
def = "build/flow/9_final.def"
gds = "build/flow/9_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/prbx_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/prbx_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prbx_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
