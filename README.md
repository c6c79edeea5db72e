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

The picture shows the routed top of run route-14: six partitions in the west
arm, whose upper row is reached on M7 straight over the lower row, two in
the south arm over the corridor, and the 32 banks in column pairs along the
south edge of the corner region. It is drawn by
`make doc/images/santiam_fec.png`.

## Status

**Release 1.1 is at commit cb5e8b3.** Both levels give **SIGNOFF PASS**
against the release bars, and every project check passes, on the layouts
of run route-14. RTL freeze is at commit d597797, and the outline is frozen
with it. Release 1.0 (commit 5e7b729, route-12) is kept in `runs/release.rst`.
The release section below names the runs.

| target | specification | fec_lane | santiam_fec | runs |
|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | +43.9 ps | +61.6 ps | S3 |
| hold at FF | met | +9.6 ps | +1.2 ps | S3 |
| timing across the hierarchy, SS setup and FF hold | met | | +30.2 ps, +2.6 ps | O3 |
| core port budgets, margin left at SS | budgets of the specification's transport section | at least 95.6 ps | at least 167.1 ps | O3, O4 |
| clock insertion at SS | at most 595 ps | 163 ps (core), 186 ps (lane) | 409 ps | O3 |
| clock skew, offsets taken out, SS and FF | at most 100 ps | 12.0 ps, 8.8 ps | 44.3 ps, 54.8 ps | O3 |
| scheduled offsets, as built at SS | at most 60 ps each | none | banks -35.3 ps, payload buffers -44.0 ps, write registers +32.7 ps | O4 |
| hold buffers | under 10% of cell area | 2.94% | 6.08%; 3.42% for the whole block | O3 |
| SLVT | at most 25% of cells | 0% | 0% | O3 |
| static IR drop, VDD and VSS | 1% partition, 2% top, 3% summed | 0.53%, 0.43% | 1.17%, 1.21%; summed 1.71%, 1.63% | S3, O3 |
| router markers, LVS, DRC | none | none | none | S3 |
| slew, capacitance | 320 ps, Liberty | met | met | S3 |
| channels between partitions | at most 12 um | | 11.88 to 12.00 um | O3 |
| utilization at start | 58% | 57.82% (frozen core) | | O3 |
| throughput, median cycles per codeword | at most 64 | 64 (mean 64.4) | 64 (mean 64.4) | S3, on the RTL and both netlists |
| coverage, lines and branches | 90% | 100%, 100% | 99.8%, 99.8% | S3 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28, 18 | 28, 16; 28, 17 since e3f2b74 | S3, M1 |
| size, cells after synthesis | 25,000 and 20,000 | 26,808, `TEST_PATTERNS` = 32 | 32,421 | S3 |
| power at the workload, TT (estimate, SRAMs typical) | | 10.1 mW | 401.8 mW, partitions included | S3 |

| run | commit | what ran |
|---|---|---|
| S3 | cb5e8b3 | `make signoff SIGNOFF_ARGS=--release`: the whole sign-off run of both levels, SIGNOFF PASS for each, the record check passing |
| O3 | cb5e8b3 | the project's own checks in that run (`make own-layout-checks sim-checks`), all passing, the transport check among them |
| M1 | e3f2b74 | `signoff run signoff/santiam_fec.toml --only mutants` after the release, with the new snapshot check of the backpressure run: 28 of 30, 17 of 20 caught, `ahb_regs.v:280` among them |
| O4 | b6b5ee7, 0863811, 49d4c21 | `make fec_lane-port-slack`, `make santiam_fec-coupling` and `make santiam_fec-skew-offsets` on route-14, each at the commit that holds its script as run |

After the release, commit e3f2b74 adds one check to the testbench's
backpressure run: after `hresetn` alone, DROPPED and CODEWORDS must show
their counts from one status snapshot. It changes no design file, so the
layouts and figures of release 1.1 stand; the top's mutant check (M1), both
levels' bench checks and CI ran at it, and a whole sign-off run was not
repeated.

The figures that S3 compares were recorded in `runs/signoff.csv` by a
whole `make signoff SIGNOFF_ARGS=--record` run of the same layouts at
c7806d9, which also gave SIGNOFF PASS for both levels and passed every own
check, and commit cb5e8b3 holds them. The sign-off command takes `--record`
only in a run of its own. Route-14 is
a row of the run table in `runs/README.rst`, and `runs/port_budgets.rst`
gives the runs that led to it. The specification's section "Transport
budgets" derives the budgets and gives each group's figures, and its
section "Throughput and power as built" gives the netlist runs and the parts
of each power figure.

## Release 1.1

Release 1.1 is commit cb5e8b3. Its layouts are those of route-14, built
by `make flow` from committed files at 44b3faa and unchanged since (later
commits rebuild them bit for bit); `make signoff SIGNOFF_ARGS=--release`
and `make handoff` ran on them, and `runs/release_1_1.rst` keeps the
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
* the partition's core port budgets, set per port group from the measured
  figures of both levels. The partition's sign-off covers its core ports
  at these budgets, the top's flow holds its routes to them, and the
  transport check (`make santiam_fec-check-transport`) finds every route
  of route-14 inside its budget by at least 167.1 ps, while the partition
  keeps at least 95.6 ps of its share
* the sign-off of both levels, and every own check: clock tree, timing
  across the hierarchy, transport against the port budgets, hold buffers,
  SLVT, summed IR drop, channels, utilization, floorplan and scan targets,
  the scan shift through all 20 chains of the top and both chains of the
  partition, and the four-state reset check of both levels on the RTL and
  the netlists
* the coupling of the transport wires, measured on route-14 with the
  couplings doubled and removed and with the router's crosstalk forecast
  (`make santiam_fec-coupling`): every transport path meets setup and hold
  in both estimates

Open:

* crosstalk inside the top is not verified. The sign-off timing grounds
  every coupling, and the top is routed without the router's noise cures.
  Outside the transport, the read rotator's partition registers and the
  bank data of the fill and the write rotator miss setup with the
  couplings doubled (-138.7 ps) and in the router's forecast (-185.0 ps),
  and the lane buses into the partitions miss hold with the couplings
  removed (-15.2 ps) and in the forecast (-30.6 ps). Glitches are not
  analysed (`runs/coupling.rst`)
* hold at FF at the top is thin at one bank write data pin (+1.2 ps at
  sign-off, +2.6 ps across the hierarchy), which the ECO leaves alone for
  congestion (`runs/port_budgets.rst`)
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
  31-cycle start bound, which a probe met exactly. The top's
  `ahb_regs.v:280` survived the release run and is caught since commit
  e3f2b74 (run M1)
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

CI took 12 min (11 min 43 s) on a clean clone at commit e3f2b74, on a
machine of 15 cores and 47 GB; later commits change this README only. The
top's mutant draw, at 10 jobs, is the longest line, and at e3f2b74 it left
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
`make santiam_fec-skew-offsets` measures the skew schedule as built, and
`make santiam_fec-coupling` the coupling of the transport wires with the
couplings doubled and removed and with the router's crosstalk forecast.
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
