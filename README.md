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

The picture shows the routed top of run route-16: six partitions in the west
arm, whose upper row is reached on M7 straight over the lower row, two in
the south arm over the corridor, and the 32 banks in column pairs along the
south edge of the corner region. It is drawn by
`make doc/images/santiam_fec.png`.

## Status

**Release 1.3 is at commit f321a76.** Both levels give **SIGNOFF PASS**
against the release bars, every project check passes, and both levels meet
both crosstalk targets of the specification, the static bound and the
router's crosstalk forecast, at every endpoint in both modes, on the
layouts of run route-16. RTL freeze is at commit d597797, and the outline
is frozen with it. Release 1.2 (commit 128f222, route-15) is kept in
`runs/release_1_2.rst`, release 1.1 (commit cb5e8b3, route-14) in
`runs/release_1_1.rst` and release 1.0 (commit 5e7b729, route-12) in
`runs/release.rst`. The release section below names the runs.

| target | specification | fec_lane | santiam_fec | runs |
|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | +78.6 ps | +83.2 ps | S5 |
| hold at FF | met | +11.8 ps | +11.8 ps | S5 |
| crosstalk, static bound: setup at SS, every coupling doubled, both modes | met at every endpoint | +9.4 ps | +10.1 ps | O7 |
| crosstalk, static bound: hold at SS and FF, every coupling removed, both modes | met at every endpoint | +36.8 ps, +11.6 ps | +30.9 ps, +10.1 ps | O7 |
| crosstalk, forecast: setup at SS, both modes | met at every endpoint | +0.5 ps | +12.1 ps | O7 |
| crosstalk, forecast: hold at SS and FF, both modes | met at every endpoint | +34.4 ps, +7.3 ps | +13.4 ps, +8.4 ps | O7 |
| timing across the hierarchy, SS setup and FF hold | met | | +65.9 ps, +11.9 ps | O7 |
| core port budgets, margin left at SS | budgets of the specification's transport section | at least 92.2 ps | at least 194.7 ps | O7, O8 |
| clock insertion at SS | at most 595 ps | 163 ps (core), 186 ps (lane) | 422 ps | O7 |
| clock skew, offsets taken out, SS and FF | at most 100 ps | 12.0 ps, 9.2 ps | 59.9 ps, 55.7 ps | O7 |
| scheduled offsets, as built at SS | at most 60 ps each | none | banks -46.4 ps and -47.1 ps, payload buffers -46.3 ps, write registers +46.4 ps | O8 |
| hold buffers | under 10% of cell area | 4.89% | 8.29%; 5.43% for the whole block | O7 |
| SLVT | at most 25% of cells | 0% | 0.90%; 0.15% for the whole block | O7 |
| static IR drop, VDD and VSS | 1% partition, 2% top, 3% summed | 0.54%, 0.43% | 1.11%, 1.35%; summed 1.65%, 1.78% | S5, O7 |
| router markers, LVS, DRC | none | none | none | S5 |
| slew, capacitance | 320 ps, Liberty | met | met | S5 |
| channels between partitions | at most 12 um | | 11.88 to 12.00 um | O7 |
| utilization at start | 58% | 57.82% (frozen core) | | O7 |
| throughput, median cycles per codeword | at most 64 | 64 (mean 64.4) | 64 (mean 64.4) | S5, on the RTL and both netlists |
| coverage, lines and branches | 90% | 100%, 100% | 99.8%, 99.8% | S5 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28, 18 | 28, 17 | S5 |
| size, cells after synthesis | 25,000 and 20,000 | 26,808, `TEST_PATTERNS` = 32 | 32,421 | S5 |
| final netlist equal to the RTL (equivalence step of `make flow`) | proof | proved, 6 s | proved, 5 s, partitions and SRAMs at their pins | F3 |
| power at the workload, TT (estimate, SRAMs typical) | | 10.2 mW | 404.9 mW, partitions included | S5 |

| run | commit | what ran |
|---|---|---|
| S5 | f321a76 | `make signoff SIGNOFF_ARGS=--release`: the whole sign-off run of both levels, SIGNOFF PASS for each, the record check passing |
| O7 | f321a76 | the project's own checks in that run (`make own-layout-checks sim-checks`), all passing, the crosstalk checks of both levels with both targets among them |
| R3 | 234580e | `make signoff SIGNOFF_ARGS=--record`, which wrote the figures that S5 compares |
| O8 | 621e69c | `make fec_lane-port-slack` and `make santiam_fec-skew-offsets` on route-16 |
| F3 | 621e69c | the equivalence step of `make flow` on route-16's final netlists |

The specification's section "Signal integrity" gives both crosstalk
targets and why both are held, and `runs/forecast.rst` the check, the
trace of the forecast's hold loss, the trials and route-16. Route-16 is a
row of the run table in `runs/README.rst`.

## Release 1.3

Release 1.3 is commit f321a76. Its layouts are those of route-16, built by
`make flow` from committed files at 621e69c and unchanged since; `make
signoff SIGNOFF_ARGS=--record` (R3), `make signoff SIGNOFF_ARGS=--release`
(S5) and `make handoff` ran on them, and `runs/release_1_3.rst` keeps the
record. The hand-off views are build results in `build/handoff/`: GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF and standalone constraints of
both modes for each level, and the skew schedule. The integration notes
list them.

Closed:

* the specification, interface note, design review, skew schedule and
  integration notes, and the bit-exact reference model with its cases
* the RTL of both levels at full size and the outline, frozen at d597797
* the testbench, whose 12 runs pass, also from a random two-state start,
  and reach every reachable line and branch. Its sources are unchanged
  since release 1.2
* the flow of both levels from synthesis to GDS, with the ECO stage after
  detailed routing, the proof of each level's final netlist against its
  RTL as the last step of `make flow`, and the hand-off views, whose
  constraints give every slack of the project's own in a fresh session
* crosstalk timing on both targets of the specification: both levels
  meet setup at SS with every coupling doubled and hold at SS and FF with
  every coupling removed, and setup at SS and hold at SS and FF under the
  router's crosstalk forecast, at every endpoint in both modes, on an
  extraction with the coupling of every pair of nets (`make
  fec_lane-check-crosstalk`, `make santiam_fec-check-crosstalk`, both in
  `make signoff`). The top's check failed on route-15, which
  `runs/forecast.rst` records. The forecast's hold loss at the lane buses
  was traced with control runs (`make santiam_fec-forecast-parts`) to its
  crosstalk terms, the early edges of delay cells that drove the buses'
  long wires. The top's ECO now repairs under both estimates and in both
  modes, sizes the drivers of failing paths for their load, may swap
  their cells to SLVT, turns delay cells on long wires back into buffers
  and adds new ones next to the pins that they delay
* the partition's core port budgets, set per port group from the measured
  figures of both levels. The partition's sign-off covers its core ports
  at these budgets, the top's flow holds its routes to them and its lane
  bus routes to 850 ps, and the transport check (`make
  santiam_fec-check-transport`) finds every route of route-16 inside its
  budget by at least 194.7 ps, while the partition keeps at least 92.2 ps
  of its share
* the sign-off of both levels, and every own check: crosstalk, clock tree,
  timing across the hierarchy, transport against the port budgets, hold
  buffers, SLVT, summed IR drop, channels, utilization, floorplan and scan
  targets, the scan shift through all 20 chains of the top and both chains
  of the partition, and the four-state reset check of both levels on the
  RTL and the netlists

Open:

* the partition meets the forecast's setup by +0.5 ps only (a decoder path
  into the clamp's head register), and its ECO repairs on the static bound
  alone, since it met the forecast as routed. Glitches on quiet wires are
  not analysed, because the ASAP7 libraries carry no noise data
* the top's hold buffers take 8.29% of its cell area (6.41% in release
  1.2), most of the rise from the delay that the forecast asks at the lane
  buses and the bank write pins. The whole block stays at 5.43%
* the reading of the forecast's worst paths called for a transition limit
  on data nets. At 150 ps it made the top's placement add 4,800 buffers
  and left global routing 240 ps short, and at 200 ps it moved the top's
  placement to layouts whose ECO did not converge, so no limit was set and
  the ECO sizes the drivers of failing paths instead (`runs/forecast.rst`).
  Non-default rules on the bank buses and a new placement of the bank
  registers were not tried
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
* the summed IR drop check reads the sign-off command's latest reports of
  both levels and does not tie them to the layout it judges, so it must run
  after both sign-off runs, as `make signoff` runs it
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

CI took 16 min (16 min 12 s) on a clean clone at commit f321a76, on a
machine of 15 cores and 47 GB, run at low priority beside the release's
sign-off run (12 min alone at release 1.2); later commits change documents
and run records only. The top's mutant draw, at 10 jobs, is the longest
line, and it leaves the five survivors that the open list names.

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
the forecast with one of its parts changed at a time. `make flow` ends
with the proof of each level's final netlist against its RTL.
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
* the ASAP7 platform under `$FLOW_HOME`
