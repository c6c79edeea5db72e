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

The picture shows the routed top of run route-40: six partitions in the west
arm, whose upper row is reached on M7 straight over the lower row, two in
the south arm over the corridor, the 32 banks in column pairs along the
south edge of the corner region, and the 30 groups of spare cells outlined
in yellow. It is drawn by `make doc/images/santiam_fec.png`.

## Status

**Release 1.8 is at commit dbaf9e9.** It mends every clock-domain
crossing that took a power-up value from a domain whose clock stands: with
`hclk` idle from power-up the core could apply a configuration that nobody
wrote and deliver codewords. Both levels were laid out again (run
route-40) and give **SIGNOFF PASS** in one `make signoff` run (S10), and
every own check passes, among them the top's crosstalk check, whose router
forecast meets setup at every endpoint (+12.8 ps). `signoff/pending` is
empty, and **the design is signed off** on route-40. The open list below
names what stays open outside the checks. Release 1.7 (commit 969ad9b,
route-35) is kept in `runs/release_1_7.rst`, release 1.6 (commit fca4223,
route-29 and route-31) in `runs/release_1_6.rst`, release 1.5 (commit
fcef692, route-28) in `runs/release_1_5.rst`, release 1.4 (commit 7deac64,
route-25) in `runs/release_1_4.rst`, release 1.3 (commit f321a76,
route-16) in `runs/release_1_3.rst`, release 1.2 (commit 128f222,
route-15) in `runs/release_1_2.rst`, release 1.1 (commit cb5e8b3,
route-14) in `runs/release_1_1.rst` and release 1.0 (commit 5e7b729,
route-12) in `runs/release.rst`. RTL freeze is at commit d597797, and the
outline is frozen with it. The RTL has changed since, by the repairs of
releases 1.5 to 1.8. The figures below come from the release's runs on
route-40 at the commits that the run table names; the commits after 2d65727
change documents and the framer's unit bench only.

| target | specification | fec_lane | santiam_fec | runs |
|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns core, 1,992.4 ps lane | +74.5 ps | +81.0 ps | S10 |
| hold at FF | met | +13.1 ps | +8.1 ps | S10 |
| crosstalk, static bound: setup at SS, every coupling doubled, both modes | met at every endpoint | +9.6 ps | +3.5 ps | O17 |
| crosstalk, static bound: hold at SS and FF, every coupling removed, both modes | met at every endpoint | +36.1 ps, +12.4 ps | +13.6 ps, +3.5 ps | O17 |
| crosstalk, forecast: setup at SS, both modes | met at every endpoint | +15.9 ps | +12.8 ps | O17 |
| crosstalk, forecast: hold at SS and FF, both modes | met at every endpoint | +36.5 ps, +10.2 ps | +9.2 ps, +3.2 ps | O17 |
| timing across the hierarchy, SS setup and FF hold | met | | +60.6 ps, +8.1 ps | O17 |
| core port budgets, margin left at SS | budgets of the specification's transport section, 80 ps aimed at | at least 108.1 ps | at least 155.5 ps | O17, O18 |
| lane bus budget, 710 ps from port to partition pin at SS | the specification's transport section | at least 47.4 ps with the couplings doubled, 18.3 ps under the forecast | at least 209.7 ps | O17 |
| clock insertion at SS | at most 595 ps | 164 ps (core), 189 ps (lane) | 420 ps | O17 |
| clock skew, offsets taken out, SS and FF | at most 100 ps | 9.9 ps, 7.4 ps (lane clock; core 11.1 ps, 9.3 ps) | 38.4 ps, 61.7 ps | O17 |
| scheduled offsets, as built at SS | at most 60 ps each | none | banks -34.3 ps and -34.9 ps, payload buffers -47.8 ps, select registers -34.7 to -37.1 ps, read registers +20.8 ps, write registers +27.7 ps, fill registers +40.2 to +43.1 ps | O18 |
| hold buffers | under 10% of the design's cell area | 6.56% | 7.10%; 6.64% for the whole block | O17 |
| SLVT | at most 25% of the design's cells | 0% | 0.57% | O17 |
| static IR drop, VDD and VSS | 1% partition, 2% top, 3% summed | 0.55%, 0.42% | 1.33%, 1.39%; summed 1.88%, 1.81% | S10, O17 |
| router markers, LVS, DRC | none | none | none | S10 |
| slew, capacitance | 320 ps, Liberty | met | met | S10 |
| channels between partitions | at most 12 um | | 11.88 to 11.99 um | O17 |
| utilization at start, design cells | 58% | 57.80% (frozen core) | | O17 |
| spare cells: groups, cells with ties, share of the design's cell area | a few per cent | 30 groups, 810 cells, 1.97% | 30 groups, 810 cells, 1.28% | O18 |
| spare reach: farthest design cell, wire cost at SS | | 20.0 um | 194.2 um, about 294 ps | O18 |
| decoupling cells: count, capacitance between the rails at TT | | 12,979, 34.2 pF | 132,439, 589.4 pF | O18 |
| throughput, median cycles per codeword | at most 64 | 64 (mean 64.4) | 64 (mean 64.4) | S10, on the RTL and both netlists |
| coverage, lines and branches | 90% | 100%, 100% | 99.4%, 97.6% | S10 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27, 16 | 27, 15 | S10 |
| size, cells after synthesis | 25,000 and 20,000 | 26,770, `TEST_PATTERNS` = 32 | 33,127 | S10 |
| final netlist equal to the RTL (equivalence step of `make flow`) | proof | proved, spares in | proved, spares in, partitions and SRAMs at their pins | F8 |
| power at the workload, TT (estimate, SRAMs typical; decoupling cells not in Liberty) | | 10.3 mW | 407.0 mW, partitions included | S10 |

| run | commit | what ran |
|---|---|---|
| S10 | 2d65727 | `make signoff SIGNOFF_ARGS=--record`: the whole sign-off run of both levels, SIGNOFF PASS for each, which wrote the figures of `runs/signoff.csv` |
| O17 | 2d65727 | the project's own checks in that run (`make own-layout-checks sim-checks`), all passing |
| O18 | 78635d5 | `make fec_lane-port-slack`, `make santiam_fec-skew-offsets`, `make BLOCK-spare-reach` and `make BLOCK-decap-total` on route-40 |
| F8 | a14773d | the equivalence step of `make flow` on route-40's final netlists, spares in |

The run record "Release 1.8" (`runs/release_1_8.rst`) gives the repair, its
runs and their failure on release 1.7, and the layouts from route-36 to
route-40. They are rows of the run table in `runs/README.rst`.

## Release 1.8

Release 1.8 is commit dbaf9e9. Its layouts are route-40 of both levels, built by
`make flow` from committed files at a14773d; `make signoff SIGNOFF_ARGS=--record` (S10)
and `make handoff` ran on them at 2d65727, whose sign-off configurations list the new
reset crossings. No separate run with the release bars (`SIGNOFF_ARGS=--release`) was
made for this release. The RTL changes of the release are in the partition (lock and
alternate flags, elastic buffer) and at the top (register crossings, lane status), so
both levels were laid out again rather than changed by an ECO of route-35, and no ECO
script or patch of that layout exists to keep. The hand-off views are build results in
`build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and standalone
constraints of both modes for each level, and the skew schedule. The integration notes
list them.

Closed:

* the specification, interface note, design review, skew schedule and
  integration notes, and the bit-exact reference model with its cases
* the RTL of both levels at full size and the outline, frozen at d597797,
  with the repairs of releases 1.5 to 1.8. Release 1.8: the request and
  acknowledge of both register handshakes, and the lane's lock and
  alternate flags, leave their domain gated by its reset synchronizer,
  which asserts at once without a clock; the lane's full flag ignores the
  core's read pointer until the core is seen running; the two stages that
  carry the lane status into the AHB registers take the core reset. No
  codeword leaves before `hclk` has run and the configuration has crossed
* the testbench, whose 27 runs pass, the first 24 also from a random
  two-state start in the four-state simulator and the three power-up runs
  from all ones. The sign-off command's bench takes twelve runs at most,
  so the fifteen runs of releases 1.5 to 1.8 (stalls, marker_escape,
  marker_escape_idle, core_reset_phase, lock_loss_faults,
  lost_clock_overflow, marker_five_lanes, marker_lockstep,
  core_clock_stop, marker_skew_after, marker_skew_before,
  core_reset_sweep, hclk_idle_start, lane_clock_idle_start and
  core_clock_idle_start) run with the unit tests (`make unit-bench`). Each
  of the three power-up runs starts with every flip-flop at 1 and fails on
  the RTL of release 1.7: `hclk_idle_start` with 19 codewords out while
  `hclk` stood, `lane_clock_idle_start` with the lane whose clock stands
  shown locked, `core_clock_idle_start` with every LANE_FAULT bit set.
  The fill's and the framer's unit benches check the rules of release 1.7
* the flow of both levels from synthesis to GDS, with the ECO stage after
  detailed routing and, at the top, a trim stage after it, the proof of
  each level's final netlist against its RTL as the last step of `make
  flow`, and the hand-off views, whose constraints give every slack of the
  project's own in a fresh session. The partition's flow holds its side of
  each core port budget to the 80 ps margin; the top's flow routes the
  logic cones of the fill's pop, state, first-codeword flag, first write
  and slot registers and the routes into the partitions' scan inputs at
  twice the spacing, lets the late registers lead their scan chains,
  buffers the paths from the banks' read data in the ECO and places delay
  cells at partition pins judged with every coupling doubled
* the skew schedule with the read, write and fill registers clocked late
  (+30 ps aimed) and the rotators' and the fill's select registers early
  (-40 ps aimed)
* both crosstalk targets at every endpoint of both levels in both modes,
  the router's forecast for setup at the top among them
* the partition's port margins: at least 108.1 ps of each core port budget
* spare cells and decoupling cells in the base layers of both levels,
  placed by `flow/common/spares.tcl` before the clock tree, fixed and
  checked in place at the final stage; one lane bus budget of 710 ps shared
  by both levels; the summed IR drop check tied to the layout
* the sign-off of both levels, and every own check

Open:

* the global route of the top overflowed 4,640 tracks on 4,348 edges on
  route-40 (3.8% of the die above 100%), without router violations
* the top's spares reach 1.28% of its design cell area, and its farthest
  design cell is 194.2 um from a group, about 294 ps of new wire at SS,
  more than 179 of its 679 control registers have to spare. The
  partition's are within 20.0 um of every cell
* the skew schedule's offsets as built miss their aims by up to 13 ps at
  SS (the late fill registers +40.2 to +43.1 ps, the read registers
  +20.8 ps, against +30 ps), and every offset is smaller at FF; these
  differences were not traced
* the marker-pattern rule: a lane with two or more patterns within the skew
  of its marker has three candidates there, which the search does not
  combine, and the escape bounds assume the lanes' starts within the window
  in every combination. A core reset released 24 to 45 ns before a
  superframe start may deliver that superframe or the next one first.
  After a stop of `core_clk`, a lane later than the specified skew can
  overflow again at the next alignment
* the power-up runs start from all ones only, no other power-up state of
  the crossings was simulated, and `lane_clock_idle_start` stops the clock
  of lane 5 alone. No search was made for unreset stages other than the
  two lane status stages that a run found. Their timing rules (the first
  codeword after `hclk` starts, the read gaps) are the testbench's own
* the decoupling cells' leakage is an estimate from the circuit simulator,
  and the kit's Liberty has no decoupling cell, so the power figure leaves
  them out. Glitches on quiet wires are not analysed, because the ASAP7
  libraries carry no noise data
* survivors of the mutant draws (S10): at the top `chase_output.v:91`,
  still undecided, `fill_control.v:288` (the reset of `retry`, which only a
  core reset after a failed window with no alignment since shows),
  `ahb_regs.v:283` (bit 26 of CODEWORDS, which needs 2^26 codewords),
  `fill_control.v:505` (bit 2 of the superframe queue's write pointer,
  caught by marker_lockstep and the fill's unit bench), `payload_writer.v:62`
  (the condition that coverage excludes), `iteration_sequencer.v:143` (the
  sequencer's slot write inverted, which differs only with two codewords
  waiting for a stream at once; not simulated), `lane_framer.v:167` (the
  flag's update at word 128, caught by the framer's unit benches) and
  `lane_elastic_buffer.v:57` (argued in the testbench's notes); in the
  partition `lane_framer.v:158`, `lane_framer.v:160` and
  `lane_framer.v:164`, which the framer's unit bench catches,
  `lane_framer.v:68` and `chase_decoder.v:306`, argued in the notes,
  `fec_sync.v:15`, equal to the RTL, and the new `fec_lane.v:93` (the
  alternate flag's gate stuck at 0), which marker_skew_after and
  marker_skew_before catch. The sign-off command's mutant check runs only
  the twelve runs of its bench
* the top-level testbench passes in the four-state simulator only from a
  random two-state start or, for the power-up runs, from all ones: from an
  unknown start, the sequencer's `release_slot`, which has no reset, leaves
  the fill's slot flags unknown and no codeword leaves (the testbench's
  notes). The sign-off bench runs in Verilator, and the four-state reset
  check passes. The fill's unit bench runs in Verilator only; in the
  four-state simulator it fails from its first test, which was not traced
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
  fifteen runs of the top-level testbench beyond the sign-off bench's
  twelve;
* the sign-off command's lock, design, bench, coverage and mutant checks on
  the partition;
* the lock, design, bench and coverage checks on the top;
* the mutant check on the top, which is the longest line and gets the most
  jobs;
* the partition's flow through global placement with its constraint and
  floorplan checks, the equivalence proof of that netlist against the RTL,
  and the early sign-off of both levels.

CI took 15 min 16 s on a clean clone at commit dbaf9e9, on a machine of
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
