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

The picture shows the routed top of run route-15: six partitions in the west
arm, whose upper row is reached on M7 straight over the lower row, two in
the south arm over the corridor, and the 32 banks in column pairs along the
south edge of the corner region. It is drawn by
`make doc/images/santiam_fec.png`.

## Status

**Release 1.2 is at commit 128f222.** Both levels give **SIGNOFF PASS**
against the release bars, every project check passes, and both levels meet
the specification's crosstalk target at every endpoint in both modes, on
the layouts of run route-15. RTL freeze is at commit d597797, and the
outline is frozen with it. Release 1.1 (commit cb5e8b3, route-14) is kept
in `runs/release_1_1.rst` and release 1.0 (commit 5e7b729, route-12) in
`runs/release.rst`. The release section below names the runs.

| target | specification | fec_lane | santiam_fec | runs |
|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | +78.6 ps | +46.6 ps | S4 |
| hold at FF | met | +11.8 ps | +11.0 ps | S4 |
| crosstalk: setup at SS, every coupling doubled, both modes | met at every endpoint | +9.4 ps | +10.1 ps | O5 |
| crosstalk: hold at SS and FF, every coupling removed, both modes | met at every endpoint | +36.8 ps, +11.6 ps | +15.7 ps, +10.0 ps | O5 |
| timing across the hierarchy, SS setup and FF hold | met | | +44.9 ps, +11.1 ps | O5 |
| core port budgets, margin left at SS | budgets of the specification's transport section | at least 92.2 ps | at least 181.7 ps | O5, O6 |
| clock insertion at SS | at most 595 ps | 163 ps (core), 186 ps (lane) | 428 ps | O5 |
| clock skew, offsets taken out, SS and FF | at most 100 ps | 12.0 ps, 9.2 ps | 41.9 ps, 55.4 ps | O5 |
| scheduled offsets, as built at SS | at most 60 ps each | none | banks -34.2 ps and -34.8 ps, payload buffers -44.1 ps, write registers +27.7 ps | O6 |
| hold buffers | under 10% of cell area | 4.89% | 6.41%; 5.12% for the whole block | O5 |
| SLVT | at most 25% of cells | 0% | 0% | O5 |
| static IR drop, VDD and VSS | 1% partition, 2% top, 3% summed | 0.54%, 0.43% | 1.05%, 1.26%; summed 1.59%, 1.69% | S4, O5 |
| router markers, LVS, DRC | none | none | none | S4 |
| slew, capacitance | 320 ps, Liberty | met | met | S4 |
| channels between partitions | at most 12 um | | 11.88 to 12.00 um | O5 |
| utilization at start | 58% | 57.82% (frozen core) | | O5 |
| throughput, median cycles per codeword | at most 64 | 64 (mean 64.4) | 64 (mean 64.4) | S4, on the RTL and both netlists |
| coverage, lines and branches | 90% | 100%, 100% | 99.8%, 99.8% | S4 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28, 18 | 28, 17 | S4 |
| size, cells after synthesis | 25,000 and 20,000 | 26,808, `TEST_PATTERNS` = 32 | 32,421 | S4 |
| power at the workload, TT (estimate, SRAMs typical) | | 10.2 mW | 402.7 mW, partitions included | S4 |

| run | commit | what ran |
|---|---|---|
| S4 | 128f222 | `make signoff SIGNOFF_ARGS=--release`: the whole sign-off run of both levels, SIGNOFF PASS for each, the record check passing |
| O5 | 128f222 | the project's own checks in that run (`make own-layout-checks sim-checks`), all passing, the crosstalk checks of both levels among them |
| R2 | 66c0ab0 | `make signoff SIGNOFF_ARGS=--record`, which wrote the figures that S4 compares |
| O6 | 448daff, 66c0ab0, 93f9667 | `make fec_lane-port-slack` at 448daff (whose partition route-15 keeps), `make santiam_fec-skew-offsets` at 66c0ab0 and `make santiam_fec-forecast-trace` at 93f9667, on route-15 |

The router's crosstalk forecast is reported beside the crosstalk target and
is not part of it. It nearly meets at the partition (+0.5 ps setup, +7.3 ps
hold at FF) and misses at the top (-66.9 ps setup on the bank paths of the
write rotator and the fill, -18.9 ps hold at FF on the lane buses, -45.7 ps
in shift mode). The specification's section "Signal integrity" gives the
target and its reason, and `runs/crosstalk.rst` the runs and the forecast's
trace. Route-15 is a row of the run table in `runs/README.rst`.

## Release 1.2

Release 1.2 is commit 128f222. Its layouts are those of route-15, built by
`make flow` from committed files at 93f9667 and unchanged since (a `make
flow` on a clean clone of f349071 rebuilt both final DEFs byte for byte); `make
signoff SIGNOFF_ARGS=--record` (R2), `make signoff SIGNOFF_ARGS=--release`
(S4) and `make handoff` ran on them, and `runs/release_1_2.rst` keeps the
record. The hand-off views are build results in `build/handoff/`: GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF and standalone constraints of
both modes for each level, and the skew schedule. The integration notes
list them.

Closed:

* the specification, interface note, design review, skew schedule and
  integration notes, and the bit-exact reference model with its cases
* the RTL of both levels at full size and the outline, frozen at d597797
* the testbench, whose 12 runs pass, also from a random two-state start,
  and reach every reachable line and branch
* the flow of both levels from synthesis to GDS, with the ECO stage after
  detailed routing, and the hand-off views, whose constraints give every
  slack of the project's own in a fresh session
* crosstalk timing: both levels meet setup at SS with every coupling
  doubled and hold at SS and FF with every coupling removed, at every
  endpoint in both modes, on an extraction with the coupling of every pair
  of nets (`make fec_lane-check-crosstalk`, `make
  santiam_fec-check-crosstalk`, both in `make signoff`). The ECO repairs
  setup and hold on that extraction in rounds. Both checks failed on
  route-14, which `runs/crosstalk.rst` records
* the partition's core port budgets, set per port group from the measured
  figures of both levels. The partition's sign-off covers its core ports
  at these budgets, the top's flow holds its routes to them, and the
  transport check (`make santiam_fec-check-transport`) finds every route
  of route-15 inside its budget by at least 181.7 ps, while the partition
  keeps at least 92.2 ps of its share
* the sign-off of both levels, and every own check: crosstalk, clock tree,
  timing across the hierarchy, transport against the port budgets, hold
  buffers, SLVT, summed IR drop, channels, utilization, floorplan and scan
  targets, the scan shift through all 20 chains of the top and both chains
  of the partition, and the four-state reset check of both levels on the
  RTL and the netlists
* hold at FF at the top's bank write pins, thin on route-14 (+1.2 ps), which
  the ECO now repairs in the congestion too

Open:

* the router's crosstalk forecast misses at the top, as above. It is not
  the target, and its hold loss at the lane buses does not come from the
  layout's couplings (`runs/crosstalk.rst`). No crosstalk analysis of
  sign-off quality is installed to settle it. Glitches on quiet wires are
  not analysed, because the ASAP7 libraries carry no noise data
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

CI took 12 min (11 min 54 s) on a clean clone at commit f349071, on a
machine of 15 cores and 47 GB; later commits change this README only. The
top's mutant draw, at 10 jobs, is the longest line, and at f349071 it left
the five survivors that the open list names.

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
hold every endpoint of each level to the crosstalk target in both modes.
`make santiam_fec-skew-offsets` measures the skew schedule as built, `make
santiam_fec-coupling` the coupling of the transport wires alone, and `make
santiam_fec-forecast-trace` the router's crosstalk forecast at its worst
endpoints against the static estimates.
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
