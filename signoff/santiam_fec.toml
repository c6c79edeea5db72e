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

[[macro]]
name = "fec_lane"
lef = "build/flow/fec_lane/abstract/fec_lane.lef"
gds = "build/flow/fec_lane/final.gds"
lib = { slow = "build/flow/fec_lane/abstract/fec_lane_SS.lib", typical = "build/flow/fec_lane/abstract/fec_lane_TT.lib", fast = "build/flow/fec_lane/abstract/fec_lane_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in and the chains stitched after the floorplan, so synthesis has neither"

# MUTANTS
[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "behavioural model of the register-file macro, not design logic; its read/write collision check must run as written"

[[mutants.keep]]
module = "fakeram7_128x64"
reason = "behavioural model of the payload RAM macro, not design logic"

# COVERAGE
[[coverage.exclude]]
module = "payload_writer"
text = ["end else if (kept != 2'b11) begin"]
reason = "both decision halves never wait at once: codewords complete at least 48 cycles apart (one fill per 64 cycles at most, streams on alternate 16-cycle slots) and a waiting codeword starts or is dropped within 46 cycles"
