include = "signoff/santiam_fec.limits.toml"
design = "designs/santiam_fec.json"

[files]
synth = "build/flow/santiam_fec/synth.v"
def = "build/flow/santiam_fec/final.def"
gds = "build/flow/santiam_fec/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/santiam_fec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/santiam_fec.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]
