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

The picture shows the routed top of run route-35: six partitions in the west
arm, whose upper row is reached on M7 straight over the lower row, two in
the south arm over the corridor, the 32 banks in column pairs along the
south edge of the corner region, and the 29 groups of spare cells outlined
in yellow. It is drawn by `make doc/images/santiam_fec.png`.

## Status

**Release 1.7 is at commit 969ad9b.** It repairs the escape from a
marker pattern that lies within the port skew of the true marker on two
lanes or more, which release 1.6 never escaped. Both levels were laid out
again (run route-35) and give **SIGNOFF PASS** in one `make signoff` run
(S9). **The design is not signed off**, because one own check stands in
`signoff/pending`: the top's crosstalk check, whose router forecast misses
setup at SS by 72.5 ps at 76 endpoints (read registers beside the banks,
on the sequencer's select fan-out). The static crosstalk bound and every
hold target of both crosstalk estimates are met on both levels again,
among them the two that release 1.6 had lost (a scan input of `u_lane3`
with every coupling doubled, and three lane bus pins of `u_lane3` at FF in
shift mode under the forecast). The top's hold buffers take 8.13% of its
cell area. Release 1.6 (commit fca4223, route-29 and route-31) is kept in
`runs/release_1_6.rst`, release 1.5 (commit fcef692, route-28) in
`runs/release_1_5.rst`, release 1.4 (commit 7deac64, route-25) in
`runs/release_1_4.rst`, release 1.3 (commit f321a76, route-16) in
`runs/release_1_3.rst`, release 1.2 (commit 128f222, route-15) in
`runs/release_1_2.rst`, release 1.1 (commit cb5e8b3, route-14) in
`runs/release_1_1.rst` and release 1.0 (commit 5e7b729, route-12) in
`runs/release.rst`. RTL freeze is at commit d597797, and the outline is
frozen with it. The RTL has changed since, by the repairs of releases 1.5
to 1.7. The release section below names the runs. The commits after the
release add testbench runs and checks only (core_reset_sweep and a sweep
in the payload unit bench); the figures below come from the release's runs
at d0ac4e3.

| target | specification | fec_lane | santiam_fec | runs |
|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns core, 1,992.4 ps lane | +75.2 ps | +56.2 ps | S9 |
| hold at FF | met | +13.0 ps | +7.1 ps | S9 |
| crosstalk, static bound: setup at SS, every coupling doubled, both modes | met at every endpoint | +10.1 ps | +7.5 ps | O15 |
| crosstalk, static bound: hold at SS and FF, every coupling removed, both modes | met at every endpoint | +35.5 ps, +12.5 ps | +17.2 ps, +3.2 ps | O15 |
| crosstalk, forecast: setup at SS, both modes | met at every endpoint | +13.4 ps | **-72.5 ps, 76 endpoints (open)** | O15 |
| crosstalk, forecast: hold at SS and FF, both modes | met at every endpoint | +34.4 ps, +10.3 ps | +8.7 ps, +3.0 ps | O15 |
| timing across the hierarchy, SS setup and FF hold | met | | +49.1 ps, +7.5 ps | O15 |
| core port budgets, margin left at SS | budgets of the specification's transport section, 80 ps aimed at | at least 106.0 ps | at least 167.2 ps | O15, O16 |
| lane bus budget, 710 ps from port to partition pin at SS | the specification's transport section | at least 52.1 ps with the couplings doubled, 35.2 ps under the forecast | at least 152.3 ps | O15 |
| clock insertion at SS | at most 595 ps | 161 ps (core), 191 ps (lane) | 457 ps | O15 |
| clock skew, offsets taken out, SS and FF | at most 100 ps | 15.7 ps, 8.8 ps (lane clock; core 10.0 ps, 11.1 ps) | 53.6 ps, 57.8 ps | O15 |
| scheduled offsets, as built at SS | at most 60 ps each | none | banks -31.9 ps and -32.5 ps, payload buffers -44.9 ps, read registers +42.1 ps, write registers +57.6 ps | O16 |
| hold buffers | under 10% of the design's cell area | 6.44% | 8.13%; 6.71% for the whole block | O15 |
| SLVT | at most 25% of the design's cells | 0% | 0.44% | O15 |
| static IR drop, VDD and VSS | 1% partition, 2% top, 3% summed | 0.49%, 0.43% | 1.09%, 1.29%; summed 1.58%, 1.72% | S9, O15 |
| router markers, LVS, DRC | none | none | none | S9 |
| slew, capacitance | 320 ps, Liberty | met | met | S9 |
| channels between partitions | at most 12 um | | 11.88 to 11.99 um | O15 |
| utilization at start, design cells | 58% | 57.88% (frozen core) | | O15 |
| spare cells: groups, cells with ties, share of the design's cell area | a few per cent | 29 groups, 783 cells, 1.90% | 29 groups, 783 cells, 1.22% | O16 |
| spare reach: farthest design cell, wire cost at SS | | 20.1 um | 186.7 um, about 295 ps | O16 |
| decoupling cells: count, capacitance between the rails at TT | | 13,000, 33.7 pF | 131,598, 587.9 pF | O16 |
| throughput, median cycles per codeword | at most 64 | 64 (mean 64.4) | 64 (mean 64.4) | S9, on the RTL and both netlists |
| coverage, lines and branches | 90% | 100%, 100% | 99.4%, 97.6% | S9 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27, 16 | 27, 15 | S9 |
| size, cells after synthesis | 25,000 and 20,000 | 26,862, `TEST_PATTERNS` = 32 | 32,933 | S9 |
| final netlist equal to the RTL (equivalence step of `make flow`) | proof | proved, spares in | proved, spares in, partitions and SRAMs at their pins | F7 |
| power at the workload, TT (estimate, SRAMs typical; decoupling cells not in Liberty) | | 10.4 mW | 408.4 mW, partitions included | S9 |

| run | commit | what ran |
|---|---|---|
| S9 | d0ac4e3 | `make signoff SIGNOFF_ARGS=--record`: the whole sign-off run of both levels, SIGNOFF PASS for each, which wrote the figures of `runs/signoff.csv` |
| O15 | d0ac4e3 | the project's own checks in that run (`make own-layout-checks sim-checks`); all pass but the top's crosstalk check, which stands in `signoff/pending` |
| O16 | d0ac4e3 | `make fec_lane-port-slack`, `make santiam_fec-skew-offsets`, `make BLOCK-spare-reach` and `make BLOCK-decap-total` on route-35 |
| F7 | d0ac4e3 | the equivalence step of `make flow` on route-35's final netlists, spares in |

The run record "Release 1.7" (`runs/release_1_7.rst`) gives the repair, its
runs and their failure on release 1.6, and the layouts from route-32 to
route-35. They are rows of the run table in `runs/README.rst`.

## Release 1.7

Release 1.7 is commit 969ad9b. Its layouts are route-35 of both levels, built by
`make flow` from committed files at d0ac4e3 (the top's stages up to detailed routing at
86090b2, which made route-34); `make signoff SIGNOFF_ARGS=--record` (S9) and `make
handoff` ran on them. No separate run with the release bars (`SIGNOFF_ARGS=--release`)
was made for this release. The RTL changes of the release are in the framer of the
partition and in the fill at the top, with a new partition port, so both levels were laid
out again rather than changed by an ECO of route-29 and route-31, and no ECO script or
patch of those layouts exists to keep. The hand-off views are build results in
`build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and standalone
constraints of both modes for each level, and the skew schedule. The integration notes
list them.

Closed:

* the specification, interface note, design review, skew schedule and
  integration notes, and the bit-exact reference model with its cases
* the RTL of both levels at full size and the outline, frozen at d597797,
  with the repairs of releases 1.5 to 1.7. Release 1.7: the framer flags a
  second marker match in the 8 words before its marker (partition port
  `lane_alternate`), and error runs that follow one another with no correct
  codeword form a search that moves every lane, then the flagged lanes,
  then the others, and then the flagged lanes one at a time in Gray code
  order; lanes with a pattern within the skew after their markers are on
  them again after at most 2 error runs, before them after 3, and on
  either side after at most `2^k + 2` for `k` such lanes
* the testbench, whose 24 runs pass, also from a random two-state start in
  the four-state simulator. The sign-off command's bench takes twelve runs
  at most, so the eleven runs of releases 1.5 to 1.7 (stalls,
  marker_escape, marker_escape_idle, core_reset_phase, lock_loss_faults,
  lost_clock_overflow, marker_five_lanes, marker_lockstep,
  core_clock_stop, marker_skew_after and marker_skew_before) run with the
  unit tests (`make unit-bench`); each fails on the RTL of the release
  before it. core_reset_sweep, added after release 1.7 with no change of
  RTL, runs there too: 128 core resets, one in each cycle of two codeword periods
  of the same traffic. It fails on a copy of the RTL without the reset of
  the payload writer's last-word flag (`payload_writer.v:291`), which
  announces a codeword after the reset, and so does the payload unit
  bench's new sweep of a core reset over 81 cycles of a codeword's write.
  The fill's and the framer's unit benches check each new rule
* the flow of both levels from synthesis to GDS, with the ECO stage after
  detailed routing and, at the top, a trim stage after it, the proof of
  each level's final netlist against its RTL as the last step of `make
  flow`, and the hand-off views, whose constraints give every slack of the
  project's own in a fresh session. The partition's flow holds its side of
  each core port budget to the 80 ps margin; the top's flow routes the
  logic cones of the fill's pop and state registers and the routes into
  the partitions' scan inputs at twice the spacing, lets the late
  registers lead their scan chains, buffers the paths from the banks' read
  data in the ECO and places delay cells at partition pins judged with
  every coupling doubled
* the skew schedule with the read and write registers clocked late (+30 ps
  aimed)
* the partition's port margins: at least 106.0 ps of each core port budget
* spare cells and decoupling cells in the base layers of both levels,
  placed by `flow/common/spares.tcl` before the clock tree, fixed and
  checked in place at the final stage; one lane bus budget of 710 ps shared
  by both levels; the summed IR drop check tied to the layout
* the sign-off of both levels, and the own checks but the one below

Open:

* the top's crosstalk check: the router's forecast misses setup at SS in
  functional mode by 72.5 ps at 76 endpoints of route-35 (69 read
  registers, 5 bits of the AHB counters, one register of the fill's bank
  writer, one partition scan input), mostly on the sequencer's rotation
  selects fanning out to the read rotator. It was missed on every layout
  since route-25, by 21.9 ps at 10 endpoints on route-31, and the ECO's
  sizing and flavor swaps under the forecast have not closed it. The
  global route of the top overflowed 5,673 tracks on route-34, whose
  routing route-35 keeps, and 4,069 to 9,506 on the other layouts of this
  release, most of it in the middle of the bank array, without router
  violations. One spare group of the top stands in an overflowed gcell
* the top's spares reach 1.22% of its design cell area, and its farthest
  design cell is 186.7 um from a group, about 295 ps of new wire at SS,
  more than 182 of its 679 control registers have to spare. The
  partition's are within 20.1 um of every cell
* the write registers are clocked 57.6 ps late at SS on average, against
  the +30 ps scheduled, and single pins of the read and write registers
  lie up to 61.0 and 63.4 ps behind the reference mean; the excess was not
  traced. The clock tree check passes, with 53.6 ps of skew once the
  scheduled offsets are taken out
* the marker-pattern rule: a lane with two or more patterns within the skew
  of its marker has three candidates there, which the search does not
  combine, and the escape bounds assume the lanes' starts within the window
  in every combination. A core reset released 24 to 45 ns before a
  superframe start may deliver that superframe or the next one first.
  After a stop of `core_clk`, a lane later than the specified skew can
  overflow again at the next alignment
* the decoupling cells' leakage is an estimate from the circuit simulator,
  and the kit's Liberty has no decoupling cell, so the power figure leaves
  them out. Glitches on quiet wires are not analysed, because the ASAP7
  libraries carry no noise data
* survivors of the mutant draws: those argued in the testbench's notes,
  the top's `chase_output.v:91`, still undecided, `fill_control.v:288` (the reset of `retry`, which only a core reset after a failed window with no alignment since shows), `ahb_regs.v:276` (bit 26 of CODEWORDS, which needs 2^26 codewords), `fill_control.v:505` (bit 2 of the superframe queue's write pointer, caught by marker_lockstep and the fill's unit bench), `payload_writer.v:62` (the condition that coverage excludes, since both decision halves never wait at once), `iteration_sequencer.v:143` (the sequencer's slot write inverted, which differs only with two codewords waiting for a stream at once, which the fill's pace never gives; not simulated) and `lane_framer.v:164` (the flag's update at word 128, caught by the framer's unit benches); the partition's new `lane_framer.v:155`, `lane_framer.v:157` and `lane_framer.v:161`, which the framer's unit bench catches, and `fec_sync.v:15`, equal to the RTL. The sign-off command's mutant check runs only the twelve runs of its bench
* the top-level testbench passes in the four-state simulator only from a
  random two-state start: from an unknown start, the sequencer's
  `release_slot`, which has no reset, leaves the fill's slot flags unknown
  and no codeword leaves (the testbench's notes). The sign-off bench runs
  in Verilator, and the four-state reset check passes. The fill's unit
  bench runs in Verilator only; in the four-state simulator it fails from
  its first test, which was not traced
* the reset_min run places the first eight of its lane resets together
  with its core resets, not at the chosen phases of the lane clocks that
  its notes meant: the wait is a variable with an initial value inside a
  loop, which Verilator gives that value only once, so it reads 0 in
  every step (0.67 to 2.90 ns were meant). The run was not changed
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

* the model's self-test, the case check, the unit testbenches and the
  twelve runs of the top-level testbench beyond the sign-off bench's
  twelve;
* the sign-off command's lock, design, bench, coverage and mutant checks on
  the partition;
* the lock, design, bench and coverage checks on the top;
* the mutant check on the top, which is the longest line and gets the most
  jobs;
* the partition's flow through global placement with its constraint and
  floorplan checks, the equivalence proof of that netlist against the RTL,
  and the early sign-off of both levels.

CI took 14 min 36 s on a clean clone at commit 7fe98b6, on a machine of
15 cores and 47 GB, with nothing else running; the later commits change
documents only. The top's mutant draw, at 10 jobs, is the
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
