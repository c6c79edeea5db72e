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

The picture shows the routed top of run route-28: six partitions in the west
arm, whose upper row is reached on M7 straight over the lower row, two in
the south arm over the corridor, the 32 banks in column pairs along the
south edge of the corner region, and the 30 groups of spare cells outlined
in yellow. It is drawn by `make doc/images/santiam_fec.png`.

## Status

**Release 1.5 is at commit fcef692.** It repairs the payload pacing
under repeated stalls, the escape from marker patterns on two lanes, the
fill's settling after a core reset, the underflow bit at a lock loss, the
overflow of a healthy lane after another lane's clock is lost and
`ahb_hreadyout` in reset, and it times the lane clocks at their fastest
period, 1,992.4 ps. Both levels were laid out again from the new RTL (run
route-28) and give **SIGNOFF PASS** in one `make signoff` run. Every own
check passes but the top's crosstalk check, which stands in
`signoff/pending`: the static bound's setup at SS (-29.5 ps at 68
endpoints, met on route-25) and the forecast's setup at SS (-57.4 ps at 111
endpoints). The top's hold buffers are back under the limit (7.04%).
Release 1.4 (commit 7deac64, route-25) is kept in `runs/release_1_4.rst`,
release 1.3 (commit f321a76, route-16) in `runs/release_1_3.rst`, release
1.2 (commit 128f222, route-15) in `runs/release_1_2.rst`, release 1.1
(commit cb5e8b3, route-14) in `runs/release_1_1.rst` and release 1.0
(commit 5e7b729, route-12) in `runs/release.rst`. RTL freeze is at commit
d597797, and the outline is frozen with it. The RTL has changed since, by
the repairs of release 1.5. The release section below names the runs.

| target | specification | fec_lane | santiam_fec | runs |
|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns core, 1,992.4 ps lane | +73.6 ps | +57.2 ps | S7 |
| hold at FF | met | +12.9 ps | +9.5 ps | S7 |
| crosstalk, static bound: setup at SS, every coupling doubled, both modes | met at every endpoint | +10.0 ps | **-29.5 ps, 68 endpoints (open)** | O11 |
| crosstalk, static bound: hold at SS and FF, every coupling removed, both modes | met at every endpoint | +36.3 ps, +12.3 ps | +22.2 ps, +3.3 ps | O11 |
| crosstalk, forecast: setup at SS, both modes | met at every endpoint | +14.3 ps | **-57.4 ps, 111 endpoints (open)** | O11 |
| crosstalk, forecast: hold at SS and FF, both modes | met at every endpoint | +35.7 ps, +12.3 ps | +13.0 ps, +1.0 ps | O11 |
| timing across the hierarchy, SS setup and FF hold | met | | +32.9 ps, +9.6 ps | O11 |
| core port budgets, margin left at SS | budgets of the specification's transport section | at least 69.1 ps | at least 154.0 ps | O11, O12 |
| lane bus budget, 710 ps from port to partition pin at SS | the specification's transport section | at least 54.1 ps with the couplings doubled, 87.7 ps static and under the forecast | at least 188.9 ps | O11, O12 |
| clock insertion at SS | at most 595 ps | 161 ps (core), 184 ps (lane) | 411 ps | O11 |
| clock skew, offsets taken out, SS and FF | at most 100 ps | 11.1 ps, 7.9 ps | 36.6 ps, 47.6 ps | O11 |
| scheduled offsets, as built at SS | at most 60 ps each | none | banks -35.9 ps and -36.6 ps, payload buffers -46.2 ps, write registers +25.6 ps | O12 |
| hold buffers | under 10% of the design's cell area | 6.03% | 7.04%; 6.19% for the whole block | O11 |
| SLVT | at most 25% of the design's cells | 0% | 0.75%; 0.12% for the whole block | O11 |
| static IR drop, VDD and VSS | 1% partition, 2% top, 3% summed | 0.55%, 0.40% | 1.24%, 1.34%; summed 1.79%, 1.74% | S7, O11 |
| router markers, LVS, DRC | none | none | none | S7 |
| slew, capacitance | 320 ps, Liberty | met | met | S7 |
| channels between partitions | at most 12 um | | 11.88 to 11.99 um | O11 |
| utilization at start, design cells | 58% | 57.71% (frozen core) | | O11 |
| spare cells: groups, cells with ties, share of the design's cell area | a few per cent | 27 groups, 729 cells, 1.77% | 30 groups, 810 cells, 1.32% | O12 |
| spare reach: farthest design cell, wire cost at SS | | 20.0 um, 34 ps | 183.2 um, about 237 ps | O12 |
| decoupling cells: count, capacitance between the rails at TT | | 13,146, 34.3 pF | 132,738, 593.1 pF | O12 |
| throughput, median cycles per codeword | at most 64 | 64 (mean 64.4) | 64 (mean 64.4) | S7, on the RTL and both netlists |
| coverage, lines and branches | 90% | 100%, 100% | 99.8%, 99.8% | S7 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28, 18 | 27, 17 | S7 |
| size, cells after synthesis | 25,000 and 20,000 | 26,680, `TEST_PATTERNS` = 32 | 32,638 | S7 |
| final netlist equal to the RTL (equivalence step of `make flow`) | proof | proved, spares in | proved, spares in, partitions and SRAMs at their pins | F5 |
| power at the workload, TT (estimate, SRAMs typical; decoupling cells not in Liberty) | | 10.3 mW | 406.1 mW, partitions included | S7 |

| run | commit | what ran |
|---|---|---|
| S7 | 26f5e73 | `make signoff SIGNOFF_ARGS=--record`: the whole sign-off run of both levels, SIGNOFF PASS for each, which wrote the figures of `runs/signoff.csv` |
| O11 | 26f5e73 | the project's own checks in that run (`make own-layout-checks sim-checks`); all pass but the top's crosstalk check, which stands in `signoff/pending` |
| O12 | 6292ae9 and later measurement commits | `make fec_lane-port-slack`, `make santiam_fec-skew-offsets`, `make BLOCK-spare-reach` and `make BLOCK-decap-total` on route-28 |
| F5 | 6292ae9 | the equivalence step of `make flow` on route-28's final netlists, spares in |

The run record "Release 1.5" (`runs/release_1_5.rst`) gives each repair,
its run and its failure on release 1.4, and the layouts from route-26 to
route-28. Route-28 is a row of the run table in `runs/README.rst`.

## Release 1.5

Release 1.5 is commit fcef692. Its layouts are those of route-28, built
by `make flow` from committed files at 6292ae9 and unchanged since; `make
signoff SIGNOFF_ARGS=--record` (S7) and `make handoff` ran on them. No
separate run with the release bars (`SIGNOFF_ARGS=--release`) was made for
this release. The RTL changes of the release reached both levels, so both
were laid out again rather than changed by an ECO of route-25, and no ECO
script or patch of route-25 exists to keep. The hand-off views are build
results in `build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF and standalone constraints of both modes for each level, with the lane
clocks at 1,992.4 ps, and the skew schedule. The integration notes list
them.

Closed:

* the specification, interface note, design review, skew schedule and
  integration notes, and the bit-exact reference model with its cases
* the RTL of both levels at full size and the outline, frozen at d597797,
  with the repairs of release 1.5: due times of the payload output from the
  sequencer's completion, so stalls no longer add up; a repeated failure of
  the alignment window sends its realign request to the smaller side only;
  the fill settles only after 32 cycles without a superframe start at any
  head and drains the buffers while it discards; an underflow counts only
  for a pop of a locked lane; `ahb_hreadyout` is high in every cycle of
  `hresetn`, from a flag that the reset sets and the first `hclk` edge
  after its release clears
* the testbench, whose 18 runs pass, also from a random two-state start in
  the four-state simulator. The sign-off command's bench takes twelve runs
  at most, so the six runs of release 1.5 (stalls, marker_escape,
  marker_escape_idle, core_reset_phase, lock_loss_faults and
  lost_clock_overflow) run with the unit tests (`make unit-bench`); each
  fails on the RTL of release 1.4. The AHB unit test covers the port in
  reset, and the fill's unit bench the new fill rules
* the flow of both levels from synthesis to GDS, with the ECO stage after
  detailed routing, the proof of each level's final netlist against its
  RTL as the last step of `make flow`, and the hand-off views, whose
  constraints give every slack of the project's own in a fresh session.
  The ECO now routes every net that a repair leaves without wires, and the
  final stage fails where one remains
* the lane clocks timed at 1,992.4 ps in both levels' functional and
  hand-off constraints, and the skew schedule's write hold measured to the
  banks' write pins (+129.7 ps at SS, +26.6 ps at FF)
* the partition's sign-off configuration holds the lane bus to its 1.61 ns
  budget and names the framer's synchronizer as the only destination of
  the core reset's crossing into the lane clock
* spare cells and decoupling cells in the base layers of both levels,
  placed by `flow/common/spares.tcl` before the clock tree, fixed and
  checked in place at the final stage; one lane bus budget of 710 ps shared
  by both levels; the summed IR drop check tied to the layout
* the sign-off of both levels, and the own checks but the one below

Open:

* the top's crosstalk check: on route-28 the static bound's setup at SS
  misses by 29.5 ps at 68 endpoints and the forecast's setup at SS by 57.4
  ps at 111 endpoints, most of them read registers beside the banks, where
  a bank output drives 80 to 95 fF of mostly coupled wire to the first mux
  level. Every hold target is met. Route-25 met the static bound (+3.2 ps); the global route
  of route-28 overflowed 6,062 tracks on 5,656 edges against 1,608 on
  route-25, and this was not traced further. Every layout since route-17
  has missed the forecast. Transition limits, non-default rules on the
  bank buses and a new placement of the bank registers were not tried
* the top's spares reach 1.32% of its design cell area, and its farthest
  design cell is 183 um from a group, about 237 ps of new wire at SS, more
  than 58 of its 605 control registers have to spare. The partition's are
  at 1.77%, within 20 um of every cell
* the partition keeps 69.1 ps of its port budget on `degrade` and
  `realign_toggle` and 70.0 ps on `fill_pop`, under the 80 ps aimed at,
  and the paths were not traced
* the marker-pattern rule escapes patterns on at most three lanes with
  certainty; a pattern within the port skew after the true marker is
  escaped only through the error run, which took 16 requests (22.0 us) in
  the idle-traffic run, against 18 that the rule allows. A core reset
  released 24 to 45 ns before a superframe start may deliver that
  superframe or the next one first
* the decoupling cells' leakage is an estimate from the circuit simulator,
  and the kit's Liberty has no decoupling cell, so the power figure leaves
  them out. Glitches on quiet wires are not analysed, because the ASAP7
  libraries carry no noise data
* survivors of the mutant draws: those argued in the testbench's notes, the
  top's `chase_output.v:91`, still undecided, and two new ones of release
  1.5's draw: `fill_control.v:244` (the reset of `retry`, which only a core
  reset after a failed window with no alignment since shows, and which no
  run of the sign-off bench does) and `ahb_regs.v:276` (bit 26 of
  CODEWORDS, which needs 2^26 codewords)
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

* the model's self-test, the case check, the unit testbenches and the six
  runs of the top-level testbench beyond the sign-off bench's twelve;
* the sign-off command's lock, design, bench, coverage and mutant checks on
  the partition;
* the lock, design, bench and coverage checks on the top;
* the mutant check on the top, which is the longest line and gets the most
  jobs;
* the partition's flow through global placement with its constraint and
  floorplan checks, the equivalence proof of that netlist against the RTL,
  and the early sign-off of both levels.

CI took 15 min 30 s on a clean clone at commit fcef692, on a machine of
15 cores and 47 GB, with nothing else running (25 min 42 s at 0b9e85c at
low priority beside the sign-off run of release 1.5); the later commits
change documents and run records only. The top's mutant draw, at 10 jobs,
is the longest line, and it leaves the survivors that the open list names.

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
