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

The picture shows the routed top of run route-25: six partitions in the west
arm, whose upper row is reached on M7 straight over the lower row, two in
the south arm over the corridor, the 32 banks in column pairs along the
south edge of the corner region, and the 28 groups of spare cells outlined
in yellow. It is drawn by `make doc/images/santiam_fec.png`.

## Status

**Release 1.4 is at commit 7deac64.** Both levels give **SIGNOFF PASS**
against the release bars on the layouts of run route-25, which carry spare
cells and decoupling cells in their base layers. Two of the top's own
targets are **not met** and stand in `signoff/pending`: the router's
crosstalk forecast (setup at SS, -58.2 ps at 80 endpoints of the read and
write stages) and the hold buffer budget (11.00% of the top's cell area
against under 10%). Release 1.4 goes out on the best layouts of nine runs
that still sign off; the open list gives what limits them. Release 1.3
(commit f321a76, route-16, every own check passing) is kept in
`runs/release_1_3.rst`, release 1.2 (commit 128f222, route-15) in
`runs/release_1_2.rst`, release 1.1 (commit cb5e8b3, route-14) in
`runs/release_1_1.rst` and release 1.0 (commit 5e7b729, route-12) in
`runs/release.rst`. RTL freeze is at commit d597797, and the outline is
frozen with it. The release section below names the runs.

| target | specification | fec_lane | santiam_fec | runs |
|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | +72.9 ps | +61.6 ps | S6 |
| hold at FF | met | +13.3 ps | +10.3 ps | S6 |
| crosstalk, static bound: setup at SS, every coupling doubled, both modes | met at every endpoint | +9.8 ps | +3.2 ps | O9 |
| crosstalk, static bound: hold at SS and FF, every coupling removed, both modes | met at every endpoint | +34.6 ps, +12.3 ps | +20.5 ps, +3.3 ps | O9 |
| crosstalk, forecast: setup at SS, both modes | met at every endpoint | +13.8 ps | **-58.2 ps, 80 endpoints (open)** | O9 |
| crosstalk, forecast: hold at SS and FF, both modes | met at every endpoint | +34.6 ps, +11.3 ps | +5.6 ps, +3.2 ps | O9 |
| timing across the hierarchy, SS setup and FF hold | met | | +61.5 ps, +10.3 ps | O9 |
| core port budgets, margin left at SS | budgets of the specification's transport section | at least 71.5 ps | at least 165.1 ps | O9, O10 |
| lane bus budget, 710 ps from port to partition pin at SS | the specification's transport section | at least 49.1 ps under the forecast | at least 168.7 ps | O9, O10 |
| clock insertion at SS | at most 595 ps | 166 ps (core), 183 ps (lane) | 444 ps | O9 |
| clock skew, offsets taken out, SS and FF | at most 100 ps | 13.2 ps, 7.2 ps | 35.5 ps, 44.5 ps | O9 |
| scheduled offsets, as built at SS | at most 60 ps each | none | banks -37.0 ps and -37.6 ps, payload buffers -41.4 ps, write registers +42.3 ps | O10 |
| hold buffers | under 10% of the design's cell area | 6.38% | **11.00% (open)**; 7.14% for the whole block | O9 |
| SLVT | at most 25% of the design's cells | 0% | 0.22%; 0.04% for the whole block | O9 |
| static IR drop, VDD and VSS | 1% partition, 2% top, 3% summed | 0.58%, 0.62% | 1.14%, 1.26%; summed 1.72%, 1.88% | S6, O9 |
| router markers, LVS, DRC | none | none | none | S6 |
| slew, capacitance | 320 ps, Liberty | met | met | S6 |
| channels between partitions | at most 12 um | | 11.88 to 11.99 um | O9 |
| utilization at start, design cells | 58% | 57.76% (frozen core) | | O9 |
| spare cells: groups, cells with ties, share of the design's cell area | a few per cent | 27 groups, 729 cells, 1.77% | 28 groups, 756 cells, 1.16% | O10 |
| spare reach: farthest design cell, wire cost at SS | | 20.0 um, 44 ps | 194.0 um, about 267 ps | O10 |
| decoupling cells: count, capacitance between the rails at TT | | 13,017, 34.3 pF | 131,410, 585.7 pF | O10 |
| throughput, median cycles per codeword | at most 64 | 64 (mean 64.4) | 64 (mean 64.4) | S6, on the RTL and both netlists |
| coverage, lines and branches | 90% | 100%, 100% | 99.8%, 99.8% | S6 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28, 18 | 28, 17 | S6 |
| size, cells after synthesis | 25,000 and 20,000 | 26,744, `TEST_PATTERNS` = 32 | 32,421 | S6 |
| final netlist equal to the RTL (equivalence step of `make flow`) | proof | proved, spares in | proved, spares in, partitions and SRAMs at their pins | F4 |
| power at the workload, TT (estimate, SRAMs typical; decoupling cells not in Liberty) | | 10.4 mW | 407.1 mW, partitions included | S6 |

| run | commit | what ran |
|---|---|---|
| S6 | 7deac64 | `make signoff SIGNOFF_ARGS=--release`: the whole sign-off run of both levels, SIGNOFF PASS for each, the record check passing |
| O9 | 7deac64 | the project's own checks in that run (`make own-layout-checks sim-checks`); all pass but the top's crosstalk forecast and hold buffers, which stand in `signoff/pending` |
| R4 | 1f1f063, started there | `make signoff SIGNOFF_ARGS=--record`, which wrote the figures that S6 compares (commit 7deac64); later commits in its course changed documents and measurement scripts only |
| O10 | 1f1f063 and later measurement commits | `make fec_lane-port-slack`, `make santiam_fec-skew-offsets`, `make BLOCK-spare-reach`, `make BLOCK-decap-total` and `make BLOCK-forecast-parts` on route-25 |
| F4 | 1f1f063 | the equivalence step of `make flow` on route-25's final netlists, spares in |

The specification's section "Spare cells and decoupling" gives the plan
and its figures, and `runs/spares.rst` the runs from route-17 to route-25.
Route-25 is a row of the run table in `runs/README.rst`.

## Release 1.4

Release 1.4 is commit 7deac64. Its layouts are those of route-25, built by
`make flow` from committed files at 1f1f063 and unchanged since; `make
signoff SIGNOFF_ARGS=--record` (R4), `make signoff SIGNOFF_ARGS=--release`
(S6) and `make handoff` ran on them, and `runs/release_1_4.rst` keeps the
record. The final databases and GDS of both levels are the start of the
next metal-only change, which the sign-off command's frozen check compares
with their base layers. The hand-off views are build results in
`build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
standalone constraints of both modes for each level, and the skew
schedule. The integration notes list them.

Closed:

* the specification, interface note, design review, skew schedule and
  integration notes, and the bit-exact reference model with its cases
* the RTL of both levels at full size and the outline, frozen at d597797
* the testbench, whose 12 runs pass, also from a random two-state start,
  and reach every reachable line and branch. Its sign-off sources are
  unchanged since release 1.2
* the flow of both levels from synthesis to GDS, with the ECO stage after
  detailed routing, the proof of each level's final netlist against its
  RTL as the last step of `make flow`, and the hand-off views, whose
  constraints give every slack of the project's own in a fresh session
* spare cells and decoupling cells in the base layers of both levels: 27
  groups in the partition and 28 at the top, each of 22 spare gates and
  scan flip-flops and five tie cells, placed by `flow/common/spares.tcl`
  before the clock tree from the floorplan's regions, the control
  registers and the wire demand, fixed and checked in place at the final
  stage, and every gap of the fill taken by the widest decoupling cell
  that fits. The own checks count the spares apart (utilization, hold
  buffers, SLVT, scan shift, four-state reset, stage checks, timing
  across the hierarchy), the final netlists are proved against the RTL
  with the spares in, and the sign-off command's checks take them as
  they stand
* one lane bus budget of 710 ps shared by both levels: the partition's
  lane inputs at 1,610 ps, the top's flow holding each lane route and its
  clock spread to the budget less 60 ps, and the transport check measuring
  every lane bit (seen failing with the budget lowered to 650 ps)
* the partition's ECO repairs under the crosstalk forecast in both modes,
  and the partition now meets it by 13.8 ps of setup (0.5 ps in release
  1.3). The forecast's fitted terms, left out of the target, are recorded
  as a control run on both levels, and the specification names the gate's
  part of early edges among them
* the summed IR drop check ties each sign-off report to the final layout
  by the checksums that it records (seen failing on a report of route-15),
  and the GDS is written without dates
* the sign-off of both levels, and the own checks but the two below

Open:

* the top misses the router's crosstalk forecast's setup at SS by 58.2 ps
  at 80 endpoints of the read and write stages beside the banks. Route-16,
  without spares and with the former lane budget, met it by 12.1 ps; every
  layout since has missed it by 10 to 58 ps, whether its groups stood in
  the bank channels or away from them and with the ECO's margins changed
  (`runs/spares.rst`). Route-25's bank clocks stand 37 ps ahead of the
  register mean at SS, against 46 ps on route-16. A run with the spare
  flip-flops off the register tree and one without the lane budget pair
  would separate the causes, and neither was made
* the top's hold buffers take 11.00% of its design cell area against the
  limit of under 10% (8.29% in release 1.3; 7.14% for the whole block),
  after three attempts at the hold repair's margins (11.81%, 10.58%,
  11.00%). Most of them pay the skew schedule's offsets and the lane buses
* the top's spares reach only 1.16% of its design cell area, and its
  farthest design cell, a repeater in a channel of the west arm, is 194 um
  from a group, about 267 ps of new wire at SS, more than 64 of its 539
  control registers have to spare. Groups nearer the banks cost the read
  and write stages, so the top's groups keep away from them. The
  partition's are at 1.77%, within 20 um of every cell
* the partition keeps 71.5 ps of its port budget on `degrade` and
  `realign_toggle`, under the 80 ps aimed at, and the path was not traced
* the decoupling cells' leakage is an estimate from the circuit simulator,
  whose inverter reference reads 24 to 29% below Liberty, and the kit's
  Liberty has no decoupling cell, so the power figure leaves them out.
  Glitches on quiet wires are not analysed, because the ASAP7 libraries
  carry no noise data
* the reading of the forecast's worst paths called for a transition limit
  on data nets (release 1.3), which was not set; non-default rules on the
  bank buses and a new placement of the bank registers were not tried
* survivors of the mutant draws. Eight are shown to change no output, so
  no test can catch them, and the testbench's notes argue each one: the
  partition's `chase_decoder.v:306`, `fec_lane.v:67`, `lane_framer.v:66`
  and `lane_elastic_buffer.v:52`, and the top's `fill_control.v:109`,
  `lane_elastic_buffer.v:52` (inverted, in `u_lane4`), `payload_writer.v:61`
  and `iteration_sequencer.v:143`. The elastic buffer's is a real hazard in
  silicon that no simulation with ideal synchronizers can show. The top's
  `chase_output.v:91` (in `u_lane6`) is still open: no codeword was found
  whose decisions the lowered magnitude changes, and none is shown not to
  exist. The argument for the top's `iteration_sequencer.v:143` rests on the
  31-cycle start bound, which a probe met exactly
* the top-level testbench passes in the four-state simulator only from a
  random two-state start: from an unknown start, the sequencer's
  `release_slot`, which has no reset, leaves the fill's slot flags unknown
  and no codeword leaves (the testbench's notes). The sign-off bench runs
  in Verilator, and the four-state reset check passes.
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

CI took 12 min 46 s on a clean clone at commit 7283eb9, on a machine of
15 cores and 47 GB, with nothing else running (17 min 30 s at a175e16 at
low priority beside the record run of release 1.4); the one later commit
changes this paragraph only. The top's mutant draw, at 10 jobs, is the
longest line, and it leaves the five survivors that the open list names.

`make flow` takes both levels to GDS. `make signoff` does that, then runs
the sign-off command on both levels and the project's own checks
(`make own-layout-checks sim-checks`); `SIGNOFF_ARGS=--release` holds
both runs to the release bars, and `SIGNOFF_ARGS=--record` writes their
figures to `runs/signoff.csv` instead (the sign-off command takes the two
in separate runs). Among the own checks, `make santiam_fec-check-transport`
measures the top's routes to and from the partitions against the
partition's port budgets and fails where one exceeds its budget, and
`make fec_lane-port-slack` gives the partition's side of the same stages.
`make fec_lane-check-crosstalk` and `make santiam_fec-check-crosstalk`
hold every endpoint of each level to both crosstalk targets in both modes.
`make santiam_fec-skew-offsets` measures the skew schedule as built, `make
santiam_fec-coupling` the coupling of the transport wires alone, and `make
santiam_fec-forecast-trace` the router's crosstalk forecast at its worst
endpoints against the static estimates, and `make BLOCK-forecast-parts`
the forecast with one of its parts changed at a time. `make
BLOCK-spare-reach` lists a level's spare groups with their reach and its
wire cost, `make decap-capacitance` measures the kit's decoupling cells in
the circuit simulator and `make BLOCK-decap-total` gives what a level's
fill adds. `make flow` ends with the proof of each level's final netlist
against its RTL.
`make handoff` writes GDS, LEF,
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
* ngspice, for `make decap-capacitance` only, with the ASAP7 kit's
  transistor netlists and models under `/opt/pdk/asap7`
* the ASAP7 platform under `$FLOW_HOME`
