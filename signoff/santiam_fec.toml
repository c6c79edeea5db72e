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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: the registers answer SEQ and NONSEQ alike and ignore IDLE and BUSY, so htrans[1] alone decides"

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.u_config_crossing.request", "u_ahb_regs.u_config_crossing.acknowledge", "u_ahb_regs.u_status_crossing.request", "u_ahb_regs.u_status_crossing.acknowledge"]
gated_by = ["u_hclk_reset_sync.u_second", "u_core_reset_sync.u_second"]
reason = "request and acknowledge of the two register handshakes between hclk and core_clk, each through a two-flop synchronizer, and each sent only while the synchronized reset of its own side is released, since a side whose clock stands keeps its power-up value"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.u_second", "u_hclk_reset_sync.u_second"]
reason = "the synchronized reset of each side gates the request or acknowledge that this side sends into the other side's two-flop synchronizer, so that a side in reset sends 0 while its clock stands; it changes only as that reset is asserted or released, and the synchronizer takes that change like one of the request's own"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_config_crossing.snapshot"]
reason = "configuration snapshot, held while the handshake crosses and taken into the core registers only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.u_status_crossing.snapshot"]
reason = "status snapshot, held while the handshake crosses and taken into the hclk registers only on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_first", "u_core_reset_sync.u_second"]
reason = "raw core reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hclk_reset_sync.u_first", "u_hclk_reset_sync.u_second"]
reason = "raw AHB reset, asserted at once and released through its synchronizer"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_hclk_release_flag.u_flag"]
reason = "raw AHB reset into the one-stage release flag, cleared at once and set at the first hclk edge after the release; ahb_regs reads it only while the synchronized reset is low, to hold an access captured after hresetn rose, and an access that meets the release edge may be held or completed as in reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane*_rst_n"]
to = ["u_lane*.core_rst_n", "u_lane*.lane_rst_n"]
reason = "raw resets into the partitions, each of which releases them through synchronizers of its own, judged by the partition's crossings check"
