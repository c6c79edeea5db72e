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

# PORT BUDGETS
# The partition's own budgets, derived from the top's transport stages in the partition's
# functional constraints.
[[timing.port]]
name = ["lane_data*"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["fill_pop", "degrade", "realign_toggle", "dec_in_*", "dec_read_buffer", "dec_read_row*"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["fill_valid", "fill_cw_start", "fill_sf_start", "fill_data*", "lane_locked", "lane_clock_lost", "overflow_event", "underflow_event", "dec_out_*", "dec_read_data*"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MUTANTS
[[mutants.keep]]
module = "fakeregfile_128x64"
reason = "behavioural model of the register-file macro, not design logic; its read/write collision check must run as written"

[[mutants.keep]]
module = "fakeram7_128x64"
reason = "behavioural model of the payload RAM macro, not design logic"
