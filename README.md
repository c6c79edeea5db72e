# Santiam-FEC

Santiam-FEC is the soft-decision product-code FEC decoder of one fiber of
an optical I/O chiplet. Eight lanes of 4-bit soft values arrive on their own
recovered clocks at 500 MHz. Each is framed on its codeword marker, moved
into the 1.0 GHz core clock and written into a bank array. Eight lane
partitions decode rows and columns of 64 x 64 extended Hamming (64,57)
product codes with a Chase decoder (32 test patterns), two codewords at a
time and two iterations each. The top delivers the 3,249 payload bits of
each codeword on a 64-bit valid/ready port, one codeword per 64 cycles. The
block is built in ASAP7 and has two hardened levels, the top `santiam_fec`
and the lane partition `fec_lane`, which is placed eight times.

<img src="doc/images/santiam_fec.png" alt="santiam_fec after routing" width="440">

The picture shows the routed top of run route-7, with six partitions in the
west arm, two in the south arm over the corridor, and the 32 banks in column
pairs along the south edge of the corner region. It is drawn by
`make doc/images/santiam_fec.png`.

## Status

The design is **not signed off**. The partition `fec_lane` gives SIGNOFF
PASS and passes its own checks. The top passes every sign-off check but
slack and slew, and its own checks of clock skew and of timing across the
hierarchy fail. RTL freeze is at commit d597797, and the outline is frozen
with it.

| target | specification | fec_lane | santiam_fec | runs |
|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | +35.6 ps | -88.4 ps, 2 endpoints; scan_out[6] -8.7 ps | S1, S2 |
| hold at FF | met | +9.4 ps | -0.24 ps, 1 endpoint | S1, S2 |
| setup across the hierarchy, SS | met | | -87.3 ps; hold at FF -0.6 ps | O2 |
| clock insertion | at most 595 ps | 162 ps (core), 187 ps (lane) | 438 ps at SS | O1, O2 |
| clock skew, offsets taken out | at most 100 ps | 13 ps | 102.1 ps at SS, 72.5 ps at FF | O1, O2 |
| scheduled offsets | at most 60 ps each | none | -40 ps on bank and payload buffer clocks, +30 ps on the write registers | O2 |
| hold buffers | under 10% of cell area | 3.0% | 3.75%; 3.19% for the whole block | O1, O2 |
| SLVT | at most 25% of cells | 0% | 0% | O1, O2 |
| static IR drop | 1% partition, 2% top | 0.51% | VDD 1.10%, VSS 1.20% | S1, S2 |
| router markers, LVS shorts | none | 0, 0 | 0, 0 | S1, S2 |
| DRC | none | clean | clean | S1, S2 |
| slew | 320 ps | met | 120 pins over, worst 880 ps | S1, S2 |
| channels between partitions | at most 12 um | | 11.88 to 11.99 um | O2 |
| utilization at start | 58% | 58.0% | | O1 |
| throughput, median cycles per codeword | at most 64 | 64 (mean 64.4) | 64 (mean 64.4) | S1, S2, on the RTL and both netlists |
| coverage, lines and branches | 90% | 100%, 100% | 99.8%, 99.8% | S1, S2 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28, 16 | 28, 15 | S1, S2 |
| size, cells after synthesis | 25,000 and 20,000 | 26,935, `TEST_PATTERNS` = 32 | 32,421 | S1, S2 |
| power at the workload, TT (estimate, SRAMs typical) | | 10.0 mW | 415 mW | S1, S2 |

| run | commit | what ran |
|---|---|---|
| S1 | 39886f1 | the whole sign-off run of `fec_lane`, on the layout of route-2, whose final DEF is unchanged since |
| S2 | 54cee41 | the whole sign-off run of `santiam_fec`, on route-7 |
| O1 | 6360b4b | the project's own checks on the partition's layout of route-2 |
| O2 | 54cee41 | the project's own checks on route-7, with timing across the hierarchy by the check of 68a0c64 |

Route-2 and route-7 are rows of the run table in `runs/README.rst`, and
`runs/signoff.csv` holds the recorded figures of S1 and S2. S2 also failed
its record check, because its figures had moved from those of route-2, and
`runs/signoff.csv` was updated to them afterwards. Its routing, IR, DRC and
LVS checks failed only on pending rows under which nothing failed any more,
and those rows were removed. The specification's section
"Throughput and power as built" gives the netlist runs and the parts of each
power figure.

Closed:

* the specification, interface note, design review, skew schedule and
  integration notes, and the bit-exact reference model with its cases
* the RTL of both levels at full size and the outline, frozen at d597797
* the testbench, whose 12 runs pass, also from a random start state, and
  reach every reachable line and branch
* the flow of both levels from synthesis to GDS, and the hand-off views of
  route-7, whose constraints give every slack of the project's own
* the partition's sign-off, and the top's routing, DRC, LVS, IR drop (also
  summed with the partition's), constraints, crossings, clocks and power
* the scan shift through all 20 chains of the top and both chains of the
  partition, and the four-state reset check of both levels, on the RTL and
  the netlists

Open:

* the top's setup into `u_lane5` and at `scan_out[6]`, one hold path, slew
  on wires that detour round the crowded crossing of the west arm's
  channels, clock skew at SS, and timing across the hierarchy, each listed
  in `signoff/pending` with its figure
* one survivor of the top's mutant draw, in the fill's slot release, which
  changes only a case that no input can reach (the testbench's notes on
  coverage give the reason), so no test catches it
* two reset-synchronizer unit tests, which fail in Verilator because it
  lets the second of two chained kit flip-flops take the first one's new
  value. They pass in the four-state simulator, which `make test` uses for
  them, and the top-level testbench builds on its own models of those two
  kit cells.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface note, the integration notes, the design review, the skew schedule |
| `rtl/` | the RTL, one module per file, and in `rtl/macros/` the SRAM simulation models |
| `tb/` | the top-level testbench and its test plan |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | unit testbenches (`tests/unit/`), scan benches (`tests/scan/`) and generated cases (`tests/cases/`) |
| `constraints/` | SDC of both levels in the func and shift modes, and the flat design's additions |
| `flow/` | the Tcl flow, with setup, floorplan, power grid, clock and stage scripts per block |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The test command is

    make ci

It runs five lines side by side:

* the model's self-test, the case check and the unit testbenches;
* the sign-off command's lock, design, bench, coverage and mutant checks on
  the partition;
* the lock, design, bench and coverage checks on the top;
* the mutant check on the top, which is the longest line and gets the most
  jobs;
* the partition's flow through global placement with its constraint and
  floorplan checks, the equivalence proof of that netlist against the RTL,
  and the early sign-off of both levels.

CI took 14 min (14 min 12 s) on a clean clone at commit cfc4746, on a
machine of 15 cores and 47 GB that other work shared. The partition's
function checks, with their own mutant draw, ended after about 8 minutes,
and the top's mutant draw ended last, after 847 s at 10 jobs.

`make flow` takes both levels to GDS. `make signoff` does that, then runs
the sign-off command on both levels and the project's own checks
(`make own-layout-checks sim-checks`). `make handoff` writes GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and standalone constraints of both
modes into `build/handoff/` and checks that each handed-over constraint
file gives every slack of the project's own. The integration notes
(`doc/integration.rst`) describe these views. Build results go to `build/`.

Required tools:

* the installed `signoff` command, which is the project's sign-off (only
  SIGNOFF PASS is signed off)
* the synthesis, layout, simulation and equivalence tools, whose versions
  and steps are listed in `tools/README.rst`
* OpenROAD, KLayout, Verilator, Yosys and Python 3 with NumPy
* the ASAP7 platform under `$FLOW_HOME`
