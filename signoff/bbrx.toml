include = "signoff/bbrx.limits.toml"
design = "design.json"

[files]
synth = "build/bbrx/synth/bbrx.v"
def = "build/bbrx/final/bbrx.def"
gds = "build/bbrx/final/bbrx.gds"

[[mode]]
name = "wlan"
sdc = ["constraints/wlan.sdc"]

[[mode]]
name = "cellular"
sdc = ["constraints/cellular.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]
