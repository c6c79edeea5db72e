include = "signoff/fec_lane.limits.toml"
design = "designs/fec_lane.json"

[files]
synth = "build/flow/fec_lane/synth.v"
def = "build/flow/fec_lane/final.def"
gds = "build/flow/fec_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fec_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fec_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]
