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
# The partition's own budgets, as its functional constraints set them per group. The lane
# bus has the 900 ps outside the block and the top's 710 ps, the other groups the top's
# transport stages.
[[timing.port]]
name = ["lane_data*"]
modes = ["func"]
input_ns = [0.0, 1.61]

[[timing.port]]
name = ["fill_pop"]
modes = ["func"]
input_ns = [0.0, 0.52]

[[timing.port]]
name = ["degrade", "realign_toggle", "dec_in_*", "dec_read_buffer", "dec_read_row*"]
modes = ["func"]
input_ns = [0.0, 0.64]

[[timing.port]]
name = ["fill_valid", "fill_cw_start", "fill_sf_start", "dec_read_data*"]
modes = ["func"]
output_ns = [0.0, 0.64]

[[timing.port]]
name = ["fill_data*"]
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["lane_locked", "lane_clock_lost", "lane_alternate", "overflow_event", "underflow_event"]
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["dec_out_*"]
modes = ["func"]
output_ns = [0.0, 0.51]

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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in and the chains stitched after the floorplan, so synthesis has neither"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["realign_port", "u_elastic_buffer.read_gray", "u_elastic_buffer.write_gray", "u_elastic_buffer.overflow_toggle", "u_framer.locked", "u_framer.alternate"]
gated_by = ["u_lane_reset_sync.u_second"]
reason = "realignment toggle into the lane clock, Gray pointers each way, the overflow toggle, the lock flag and the alternate flag into the core clock, each through a two-flop synchronizer; the lock and alternate flags are sent only while the synchronized lane reset is released, since they keep their power-up values while the lane clock stands"

[[crossing]]
scheme = "reset"
from = ["u_lane_reset_sync.u_second"]
reason = "the synchronized lane reset gates the lock and alternate flags into their two-flop synchronizers in the core clock, so that a lane in reset reads unlocked there; it changes only as the lane reset is asserted or released, and the synchronizer takes that change like one of the flag's own"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_buffer.g_entry[*].word"]
to = ["u_clamp.head"]
reason = "elastic buffer words, read into the head register only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_first", "u_core_reset_sync.u_second"]
reason = "raw core reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n"]
to = ["u_lane_reset_sync.u_first", "u_lane_reset_sync.u_second"]
reason = "raw lane reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_second"]
to = ["u_framer.u_core_reset_sync.first"]
reason = "the synchronized core reset enters the lane clock only through the framer's two-flop synchronizer, whose output holds realign requests off while the core reset clears the request toggle"
