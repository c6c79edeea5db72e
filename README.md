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

The picture shows the routed top of run route-12: six partitions in the west
arm, whose upper row is reached on M7 straight over the lower row, two in
the south arm over the corridor, and the 32 banks in column pairs along the
south edge of the corner region. It is drawn by
`make doc/images/santiam_fec.png`.

## Status

**Release 1.0 is at commit 5e7b729.** Both levels give **SIGNOFF PASS**
against the release bars, and every project check passes, on the layouts
of run route-12. RTL freeze is at commit d597797, and the outline is frozen
with it. The release section below names the runs.

| target | specification | fec_lane | santiam_fec | runs |
|---|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | +34.1 ps | +77.9 ps | S1, S2 |
| hold at FF | met | +9.6 ps | +7.9 ps | S1, S2 |
| timing across the hierarchy, SS setup and FF hold | met | | +25.7 ps, +10.0 ps | O1 |
| clock insertion at SS | at most 595 ps | 167 ps (core), 189 ps (lane) | 436 ps | O1 |
| clock skew, offsets taken out, SS and FF | at most 100 ps | 12.4 ps, 10.6 ps | 37.1 ps, 45.4 ps | O1 |
| scheduled offsets, as built at SS | at most 60 ps each | none | banks -39.4 ps, payload buffers -41.4 ps, write registers +27.2 ps | O2 |
| hold buffers | under 10% of cell area | 2.95% | 6.35%; 3.47% for the whole block | O1 |
| SLVT | at most 25% of cells | 0% | 0% | O1 |
| static IR drop, VDD and VSS | 1% partition, 2% top, 3% summed | 0.59%, 0.44% | 1.31%, 1.20%; summed 1.91%, 1.64% | S1, S2, O1 |
| router markers, LVS, DRC | none | none | none | S1, S2 |
| slew, capacitance | 320 ps, Liberty | met | met | S1, S2 |
| channels between partitions | at most 12 um | | 11.88 to 12.00 um | O1 |
| utilization at start | 58% | 57.95% (frozen core) | | O1 |
| throughput, median cycles per codeword | at most 64 | 64 (mean 64.4) | 64 (mean 64.4) | S1, S2, on the RTL and both netlists |
| coverage, lines and branches | 90% | 100%, 100% | 99.8%, 99.8% | S1, S2 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28, 16 | 28, 15 | S1, S2 |
| size, cells after synthesis | 25,000 and 20,000 | 26,932, `TEST_PATTERNS` = 32 | 32,421 | S1, S2 |
| power at the workload, TT (estimate, SRAMs typical) | | 10.1 mW | 401.5 mW, partitions included | S1, S2 |

| run | commit | what ran |
|---|---|---|
| S1 | 621eba0 | `make signoff SIGNOFF_ARGS=--release`: the whole sign-off run of `fec_lane`, SIGNOFF PASS |
| S2 | 5e7b729 | the whole sign-off run of `santiam_fec` with `--release`, SIGNOFF PASS |
| O1 | 621eba0 | the project's own checks in that `make signoff` run (`make own-layout-checks sim-checks`), all passing |
| O2 | 621eba0 | `make santiam_fec-skew-offsets` and `make santiam_fec-transport-delay` on route-12 |

The `make signoff` run of 621eba0 also ran the top, which passed every
check but its record check, because `runs/signoff.csv` held two figures
taken from a partial run (power without the partitions' own runs, and a
rounded count of excepted endpoints). Commit 5e7b729 recorded the figures
of that run, and S2 is the top's whole run again on the same layout, since
the layouts of both levels do not change after 621eba0 (later commits touch
documents and records only). Route-12 is a row of the run table in
`runs/README.rst`; `runs/transport.rst` and `runs/bank_clock_tree.rst` give
the runs that led to it. The specification's section "Throughput and power
as built" gives the netlist runs and the parts of each power figure.

## Release 1.0

Release 1.0 is commit 5e7b729. Its layouts are those of route-12, built
by `make flow` from committed files; `make signoff SIGNOFF_ARGS=--release`
and `make handoff` ran on them (S1, S2, O1 above), and `runs/release.rst`
keeps the record. The hand-off views are build results in
`build/handoff/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
standalone constraints of both modes for each level, and the skew schedule.
The integration notes list them.

Closed:

* the specification, interface note, design review, skew schedule and
  integration notes, and the bit-exact reference model with its cases
* the RTL of both levels at full size and the outline, frozen at d597797
* the testbench, whose 12 runs pass, also from a random start state, and
  reach every reachable line and branch
* the flow of both levels from synthesis to GDS, with the ECO stage after
  detailed routing, and the hand-off views, whose constraints give every
  slack of the project's own in a fresh session
* the sign-off of both levels, and every own check: clock tree, timing
  across the hierarchy, hold buffers, SLVT, summed IR drop, channels,
  utilization, floorplan and scan targets, the scan shift through all 20
  chains of the top and both chains of the partition, and the four-state
  reset check of both levels on the RTL and the netlists

Open:

* the partition's core port budgets (600 ps in, 550 ps out) are exceeded
  by the top's measured transport on route-12 (637 ps and 625 ps); timing
  across the hierarchy, which reads both extracted layouts together,
  passes, and the specification's transport section says why no split
  that each level meets alone was found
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

CI took 13 min (12 min 47 s) on a clean clone at commit 8608fe4, on a
machine of 15 cores and 47 GB.
The top's mutant draw, at 10 jobs, is the longest line.

`make flow` takes both levels to GDS. `make signoff` does that, then runs
the sign-off command on both levels and the project's own checks
(`make own-layout-checks sim-checks`); `SIGNOFF_ARGS=--release` holds
both runs to the release bars. `make santiam_fec-skew-offsets` and
`make santiam_fec-transport-delay` measure the skew schedule as built and
the transport against the partition's budgets. `make handoff` writes GDS, LEF,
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
