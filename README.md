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

The picture shows the routed top of run route-31: six partitions in the west
arm, whose upper row is reached on M7 straight over the lower row, two in
the south arm over the corridor, the 32 banks in column pairs along the
south edge of the corner region, and the 30 groups of spare cells outlined
in yellow. It is drawn by `make doc/images/santiam_fec.png`.

## Status

**Release 1.6 is at commit fca4223.** It repairs the escape from marker
patterns on five lanes or more and on lanes locked together on a pattern,
and the fill's recovery after `core_clk` stops in traffic. Both levels were
laid out again (run route-29 for the partition, route-31 for the top) and
give **SIGNOFF PASS** in one `make signoff` run. The partition now keeps at
least 106.3 ps of each core port budget. Every own check passes but the
top's crosstalk check, which stands in `signoff/pending`: the static
bound's setup at SS misses by 0.1 ps at one endpoint (a scan input of
`u_lane3` in functional mode, -29.5 ps at 68 endpoints on route-28), the
forecast's setup at SS by 21.9 ps at 10 endpoints and the forecast's hold
at FF in shift mode by 10.0 ps at 3 lane bus pins. The top's hold buffers
take 9.42% of its cell area, under the 10% limit. Release 1.5 (commit
fcef692, route-28) is kept in `runs/release_1_5.rst`, release 1.4 (commit
7deac64, route-25) in `runs/release_1_4.rst`, release 1.3 (commit f321a76,
route-16) in `runs/release_1_3.rst`, release 1.2 (commit 128f222, route-15)
in `runs/release_1_2.rst`, release 1.1 (commit cb5e8b3, route-14) in
`runs/release_1_1.rst` and release 1.0 (commit 5e7b729, route-12) in
`runs/release.rst`. RTL freeze is at commit d597797, and the outline is
frozen with it. The RTL has changed since, by the repairs of releases 1.5
and 1.6. The release section below names the runs.

| target | specification | fec_lane | santiam_fec | runs |
|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns core, 1,992.4 ps lane | +67.6 ps | +84.4 ps | S8 |
| hold at FF | met | +13.9 ps | +7.7 ps | S8 |
| crosstalk, static bound: setup at SS, every coupling doubled, both modes | met at every endpoint | +6.1 ps | **-0.1 ps, 1 endpoint (open)** | O13 |
| crosstalk, static bound: hold at SS and FF, every coupling removed, both modes | met at every endpoint | +37.5 ps, +12.4 ps | +10.4 ps, +4.0 ps | O13 |
| crosstalk, forecast: setup at SS, both modes | met at every endpoint | +14.6 ps | **-21.9 ps, 10 endpoints (open)** | O13 |
| crosstalk, forecast: hold at SS and FF, both modes | met at every endpoint | +36.5 ps, +11.4 ps | +4.2 ps, **-10.0 ps, 3 endpoints in shift mode (open)** | O13 |
| timing across the hierarchy, SS setup and FF hold | met | | +44.1 ps, +7.7 ps | O13 |
| core port budgets, margin left at SS | budgets of the specification's transport section, 80 ps aimed at | at least 106.3 ps | at least 160.7 ps | O13, O14 |
| lane bus budget, 710 ps from port to partition pin at SS | the specification's transport section | at least 70.7 ps with the couplings doubled, 98.3 ps static and under the forecast | at least 186.9 ps | O13 |
| clock insertion at SS | at most 595 ps | 166 ps (core), 185 ps (lane) | 404 ps | O13 |
| clock skew, offsets taken out, SS and FF | at most 100 ps | 21.5 ps, 12.7 ps (lane clock; core 16.2 ps, 8.8 ps) | 44.2 ps, 61.2 ps | O13 |
| scheduled offsets, as built at SS | at most 60 ps each | none | banks -29.7 ps and -30.3 ps, payload buffers -43.8 ps, read registers +24.3 ps, write registers +27.9 ps | O14 |
| hold buffers | under 10% of the design's cell area | 6.20% | 9.42%; 6.72% for the whole block | O13 |
| SLVT | at most 25% of the design's cells | 0% | 0.28%; 0.05% for the whole block | O13 |
| static IR drop, VDD and VSS | 1% partition, 2% top, 3% summed | 0.57%, 0.60% | 1.08%, 1.35%; summed 1.64%, 1.95% | S8, O13 |
| router markers, LVS, DRC | none | none | none | S8 |
| slew, capacitance | 320 ps, Liberty | met | met | S8 |
| channels between partitions | at most 12 um | | 11.88 to 11.99 um | O13 |
| utilization at start, design cells | 58% | 57.71% (frozen core) | | O13 |
| spare cells: groups, cells with ties, share of the design's cell area | a few per cent | 28 groups, 756 cells, 1.84% | 30 groups, 810 cells, 1.28% | O14 |
| spare reach: farthest design cell, wire cost at SS | | 20.1 um | 182.0 um, about 225 ps | O14 |
| decoupling cells: count, capacitance between the rails at TT | | 13,064, 34.0 pF | 132,499, 588.9 pF | O14 |
| throughput, median cycles per codeword | at most 64 | 64 (mean 64.4) | 64 (mean 64.4) | S8, on the RTL and both netlists |
| coverage, lines and branches | 90% | 100%, 100% | 99.8%, 99.4% | S8 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28, 18 | 27, 16 | S8 |
| size, cells after synthesis | 25,000 and 20,000 | 26,680, `TEST_PATTERNS` = 32 | 33,164 | S8 |
| final netlist equal to the RTL (equivalence step of `make flow`) | proof | proved, spares in | proved, spares in, partitions and SRAMs at their pins | F6 |
| power at the workload, TT (estimate, SRAMs typical; decoupling cells not in Liberty) | | 10.3 mW | 406.7 mW, partitions included | S8 |

| run | commit | what ran |
|---|---|---|
| S8 | d66d36a | `make signoff SIGNOFF_ARGS=--record`: the whole sign-off run of both levels, SIGNOFF PASS for each, which wrote the figures of `runs/signoff.csv` |
| O13 | d66d36a | the project's own checks in that run (`make own-layout-checks sim-checks`); all pass but the top's crosstalk check, which stands in `signoff/pending` |
| O14 | d66d36a | `make fec_lane-port-slack`, `make santiam_fec-skew-offsets`, `make BLOCK-spare-reach` and `make BLOCK-decap-total` on route-29 and route-31 |
| F6 | d66d36a | the equivalence step of `make flow` on route-29's and route-31's final netlists, spares in |

The run record "Release 1.6" (`runs/release_1_6.rst`) gives each repair,
its run and its failure on release 1.5, and the layouts from route-29 to
route-31. They are rows of the run table in `runs/README.rst`.

## Release 1.6

Release 1.6 is commit fca4223. Its layouts are route-29 for the partition and route-31
for the top, built by `make flow` from committed files (the partition at 73a41fa, the top at 49ab850 with its trim and final stages at d66d36a); `make signoff
SIGNOFF_ARGS=--record` (S8) and `make handoff` ran on them. No separate run with the
release bars (`SIGNOFF_ARGS=--release`) was made for this release. The RTL changes of the
release are in the fill, and the partition's port margins needed a new layout of the
partition too, so both levels were laid out again rather than changed by an ECO of
route-28, and no ECO script or patch of route-28 exists to keep. The hand-off views are
build results in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
standalone constraints of both modes for each level, and the skew schedule. The
integration notes list them.

Closed:

* the specification, interface note, design review, skew schedule and
  integration notes, and the bit-exact reference model with its cases
* the RTL of both levels at full size and the outline, frozen at d597797,
  with the repairs of releases 1.5 and 1.6. Release 1.6: a dropped codeword
  sends the fill back to discarding, so buffers that filled while
  `core_clk` was stopped drain before the next alignment; eight
  superframes in a row whose codeword 0 fails the payload writer's check
  realign every lane, as 8 consecutive errored codewords do; a window that
  fails again goes nine times to the smaller side and then nine times to
  the larger side, in turns
* the testbench, whose 21 runs pass, also from a random two-state start in
  the four-state simulator. The sign-off command's bench takes twelve runs
  at most, so the nine runs of releases 1.5 and 1.6 (stalls,
  marker_escape, marker_escape_idle, core_reset_phase, lock_loss_faults,
  lost_clock_overflow, marker_five_lanes, marker_lockstep and
  core_clock_stop) run with the unit tests (`make unit-bench`); each fails
  on the RTL of the release before it. The fill's unit bench checks each
  new fill rule
* the flow of both levels from synthesis to GDS, with the ECO stage after
  detailed routing and, at the top, a trim stage after it, the proof of
  each level's final netlist against its RTL as the last step of `make
  flow`, and the hand-off views, whose constraints give every slack of the
  project's own in a fresh session. The partition's flow holds its side of
  each core port budget to the 80 ps margin, and the top's flow routes the
  logic cones of the fill's pop and state registers at twice the spacing
* the skew schedule with the read registers clocked late (+30 ps aimed)
* the partition's port margins: at least 106.3 ps of each core port
  budget, 150.2 ps on `fill_pop` and 119.3 ps on `degrade` and
  `realign_toggle`
* spare cells and decoupling cells in the base layers of both levels,
  placed by `flow/common/spares.tcl` before the clock tree, fixed and
  checked in place at the final stage; one lane bus budget of 710 ps shared
  by both levels; the summed IR drop check tied to the layout
* the sign-off of both levels, and the own checks but the one below

Open:

* the top's crosstalk check, after three attempts on the static bound (the
  read registers clocked late, the fill's pop and state cones at twice the
  spacing with the queue's head registered, and the trim stage): on
  route-31 the static bound's setup at SS misses by 0.1 ps at one endpoint,
  the scan input `u_lane3/scan_in[0]`, which functional mode holds to 40%
  of the period from the top's `scan_in[6]` port over four repeaters and
  the partition's 136 ps setup at that pin; the forecast's setup at SS
  misses by 21.9 ps at 10 endpoints (read registers beside the banks and
  that scan input), and its hold at FF in shift mode by 10.0 ps at 3 lane
  bus pins of `u_lane3`. Every hold target of the static bound is met.
  Route-28 missed the static bound by 29.5 ps at 68 endpoints and the
  forecast by 57.4 ps at 111. The global route of the top overflowed 4,310
  tracks on route-31, and 2,904 to 7,100 on the other layouts of this
  release, most of it in the middle of the bank array, without router
  violations
* the top's spares reach 1.28% of its design cell area, and its farthest
  design cell is 182.0 um from a group, about 225 ps of new wire at SS,
  more than 63 of its 645 control registers have to spare. The
  partition's are within 20.1 um of every cell
* the marker-pattern rule: a lane whose payload carries the pattern only
  within the port skew after the true marker is not escaped, and the
  escape bounds are derived for the starts of the testbench's runs. A core
  reset released 24 to 45 ns before a superframe start may deliver that
  superframe or the next one first. After a stop of `core_clk`, a lane
  later than the specified skew can overflow again at the next alignment
* the decoupling cells' leakage is an estimate from the circuit simulator,
  and the kit's Liberty has no decoupling cell, so the power figure leaves
  them out. Glitches on quiet wires are not analysed, because the ASAP7
  libraries carry no noise data
* survivors of the mutant draws: those argued in the testbench's notes, the
  top's `chase_output.v:91`, still undecided, `fill_control.v:286` (the
  reset of `retry`, which only a core reset after a failed window with no
  alignment since shows, and which no run of the sign-off bench does) and
  `ahb_regs.v:276` (bit 26 of CODEWORDS, which needs 2^26 codewords). The
  new survivor `fill_control.v:436` (bit 2 of the superframe queue's write
  pointer) is caught by marker_lockstep and the fill's unit bench, which
  the sign-off command's mutant check does not run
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

* the model's self-test, the case check, the unit testbenches and the nine
  runs of the top-level testbench beyond the sign-off bench's twelve;
* the sign-off command's lock, design, bench, coverage and mutant checks on
  the partition;
* the lock, design, bench and coverage checks on the top;
* the mutant check on the top, which is the longest line and gets the most
  jobs;
* the partition's flow through global placement with its constraint and
  floorplan checks, the equivalence proof of that netlist against the RTL,
  and the early sign-off of both levels.

CI took 12 min 20 s on a clean clone at commit 1b8ab15, on a machine of
15 cores and 47 GB, with nothing else running; the later commits change
documents and run records only. The top's mutant draw, at 10 jobs, is the
longest line, and it leaves the survivors that the open list names.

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
