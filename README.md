# Santiam-FEC

Santiam-FEC is the soft-decision product-code FEC decoder of one fiber of
an optical I/O chiplet. Eight lanes of 4-bit soft values arrive on their own
recovered clocks at 500 MHz; each is framed on its codeword marker, moved
into the 1.0 GHz core clock and written into a bank array. Eight lane
partitions decode rows and columns of 64 x 64 extended Hamming (64,57)
product codes with a Chase decoder (32 test patterns), two codewords at a
time, two iterations each, and the top delivers the 3,249 payload bits of
each codeword on a 64-bit valid/ready port, one codeword per 64 cycles. The
block is built in ASAP7 and has two hardened levels: the top `santiam_fec`
and the lane partition `fec_lane`, placed eight times.

![santiam_fec after routing](doc/images/santiam_fec.png)

The picture shows the routed top: the west arm holds `u_lane0` to
`u_lane5`, the south arm `u_lane6` and `u_lane7` over the corridor, and the
corner region the 32 banks in two rows of column pairs along the south
edge, with the rotator rows above them and the two payload buffers at the
notch's inner corner. It is drawn by `make doc/images/santiam_fec.png`.

## Status

The design is **not signed off**. Both levels reach GDS from committed
files and have had whole sign-off runs. The partition `fec_lane` gives
SIGNOFF PASS (its figures are in `runs/signoff.csv`), and its own checks
pass; the top misses setup by about 50 ps, leaves routing violations and
misses its IR-drop share. RTL
freeze is not declared, because the top's timing may still need RTL
changes (`runs/first_pass.rst`). The open items with their figures stand in
`signoff/pending`. Figures below come from the layouts of commit 6360b4b
(runs route-2 of `runs/README.rst`) and the whole sign-off runs of both
levels on them at commit 094e598, which changed only the testbench and its
cases; those runs wrote `runs/signoff.csv`. The top's run leaves seven checks
open (routing, DRC, LVS, IR, slack, electrical, SDC), each with a pending
row, and passes the other 23 that apply.

| target | specification | fec_lane | santiam_fec |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | +35.6 ps | -49.7 ps, 15 endpoints |
| hold at FF | met | +9.4 ps | +6.0 ps |
| setup across the hierarchy, SS (own script) | met | | -54.5 ps (estimated parasitics on 283 nets) |
| clock insertion | at most 595 ps | 162 ps (core), 187 ps (lane) | 457 ps at SS |
| clock skew, offsets taken out | at most 100 ps | 13 ps | 133 ps at SS, 103 ps at FF |
| scheduled offsets | at most 60 ps each | none | -40 ps planned on bank and payload buffer clocks |
| hold buffers | under 10% of cell area | 3.0% | 5.2%; 3.5% for the whole block |
| SLVT | at most 25% of cells | 0% | 0% |
| static IR drop | 1% partition, 2% top | 0.51% | VDD 2.55%, VSS 2.96% |
| router and DRC violations | none | 0 | 7,621 router markers, 235 shorts |
| channels between partitions | at most 12 um | | 11.88 to 11.99 um |
| utilization at start | 58% | 58.0% | |
| throughput, median cycles per codeword | at most 64 | 64 (mean 64.4) | 64 (mean 64.4) |
| coverage, lines and branches | 90% | 100%, 100% | 99.8%, 99.8% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28, 16 | 29, 15 (in `make signoff`) |
| size | 25,000 and 20,000 cells | 26,935, `TEST_PATTERNS` = 32 | 31,270 |
| power at the workload (estimate, SRAMs typical) | | 10.0 mW | 414 mW |

Closed:

* the specification, interface note, design review and skew schedule;
* the bit-exact reference model and its cases;
* the RTL of both levels at full size;
* the testbench: all 12 runs pass, and they reach every reachable line and
  branch;
* the flow of both levels from synthesis to GDS, with clock trees, hold
  repair at FF, routing, fill, extraction and the GDS merge;
* the partition's sign-off: SIGNOFF PASS, and its own checks pass;
* the scan shift through all 20 chains of the top (53,987 flip-flops) and
  both chains of the partition, and the four-state reset check of both
  levels, on the RTL and the netlists;
* mutants in CI for the partition.

Open (each stands in `signoff/pending` with its figure):

* the top's setup (-50 ps), routing violations and shorts, IR drop, skew and
  the shift-mode delays of `lane0_data` against the mean clock arrival;
* the top's mutant check runs in `make signoff` only, since it takes about
  half an hour;
* RTL freeze and the outline's freeze;
* Verilator lets the second of two chained kit flip-flops take the first
  one's new value, so two reset-synchronizer unit tests fail there; they
  pass in the four-state simulator, which `make test` uses for them.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface note, the design review, the skew schedule |
| `rtl/` | the RTL, one module per file; `rtl/macros/` the SRAM simulation models |
| `tb/` | the top-level testbench and its test plan |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | unit testbenches (`tests/unit/`), scan benches (`tests/scan/`) and generated cases (`tests/cases/`) |
| `constraints/` | SDC of both levels in the func and shift modes, and the flat design's additions |
| `flow/` | the Tcl flow: setup, floorplan, power grid, clock and stage scripts per block |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The test command is

    make ci

It runs the model's self-test and the case check and the unit testbenches;
the sign-off command's lock, design, bench and coverage checks on both
levels and its mutant check on the partition; and the partition's flow
through global placement with its constraint and floorplan checks, the
equivalence proof of that netlist against the RTL, and the early sign-off
of both levels. The three lines run side by side.

`make flow` takes both levels to GDS, `make signoff` does that and then
runs the sign-off command on both levels and the project's own checks
(`make own-layout-checks sim-checks`), and `make handoff` collects the
GDS, LEF, Liberty, netlist, SPEF and constraints in `build/handoff/`. Build
results go to `build/`.

Required tools: the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, KLayout,
Verilator, Yosys, Python 3 with NumPy, and the ASAP7 platform under
`$FLOW_HOME`.
