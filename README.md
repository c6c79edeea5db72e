# Santiam-FEC

Santiam-FEC is the soft-decision product-code FEC decoder of one fiber of
an optical I/O chiplet. Eight lanes of 4-bit soft values arrive on their own
recovered clocks at 500 MHz; each is framed on its codeword marker, moved
into the 1.0 GHz core clock and written into a bank array. Eight lane
partitions decode rows and columns of 64 x 64 extended Hamming (64,57)
product codes with a Chase decoder (32 test patterns), two codewords at a
time, two iterations each, and the top delivers the 3,249 payload bits of
each codeword on a 64-bit valid/ready port, one codeword per 64 cycles. The
block is built in ASAP7 and has two hardened levels: the top `santiam_fec`
and the lane partition `fec_lane`, placed eight times.

![santiam_fec after routing](doc/images/santiam_fec.png)

The picture shows the routed top: the west arm holds `u_lane0` to
`u_lane5`, the south arm `u_lane6` and `u_lane7` over the corridor, and the
corner region the 32 banks in two rows of column pairs along the south
edge, with the rotator rows above them and the two payload buffers at the
notch's inner corner. It is drawn by `make doc/images/santiam_fec.png`.

## Status

The design is **not signed off**. Both levels reach GDS from committed
files. The partition `fec_lane` gives SIGNOFF PASS and passes its own
checks. **RTL freeze is declared at commit d597797**, and the outline is
frozen with it (the specification's floorplan section gives the polygon;
`runs/rtl_freeze.rst` the last RTL changes). The top's whole sign-off run
passes every check but slack and slew: setup misses by 88 ps on two
transport paths into `u_lane5`, hold by 0.24 ps on one scan path, and slew
on wires that detour round the crowded crossing of the west arm's
channels. The open items with their figures stand in `signoff/pending`.

Figures come from the whole sign-off run of the partition at commit
39886f1 and of the top at commit 54cee41 (`runs/signoff.csv`); the
partition's files are the same at both. The partition's layout is that of
run route-2 (its final DEF is unchanged), and the top's is run route-7 of
`runs/README.rst` (`runs/layout_closure.rst`). The top's run also failed
its record check, since its figures had moved from route-2's, and
`runs/signoff.csv` now holds this run's.

| target | specification | fec_lane | santiam_fec |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | 1.0 ns | +35.6 ps | -88.4 ps, 2 endpoints; scan_out[6] -8.7 ps |
| hold at FF | met | +9.4 ps | -0.24 ps, 1 endpoint |
| setup across the hierarchy, SS (own script) | met | | -87.3 ps; hold at FF -0.6 ps |
| clock insertion | at most 595 ps | 162 ps (core), 187 ps (lane) | 438 ps at SS |
| clock skew, offsets taken out | at most 100 ps | 13 ps | 102.1 ps at SS, 72.5 ps at FF; 54.4 and 46.4 ps on run clock-4, own check |
| scheduled offsets | at most 60 ps each | none | -40 ps on bank and payload buffer clocks, +30 ps on the write registers |
| hold buffers | under 10% of cell area | 3.0% | 3.75%; 3.19% for the whole block |
| SLVT | at most 25% of cells | 0% | 0% |
| static IR drop | 1% partition, 2% top | 0.51% | VDD 1.10%, VSS 1.20% |
| router markers, LVS shorts | none | 0, 0 | 0, 0 |
| DRC | none | clean | clean |
| slew | 320 ps | met | 120 pins over, worst 880 ps |
| channels between partitions | at most 12 um | | 11.88 to 11.99 um |
| utilization at start | 58% | 58.0% | |
| throughput, median cycles per codeword | at most 64 | 64 (mean 64.4) | 64 (mean 64.4) |
| coverage, lines and branches | 90% | 100%, 100% | 99.8%, 99.8% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28, 16 | 28, 15 (in `make signoff`) |
| size | 25,000 and 20,000 cells | 26,935, `TEST_PATTERNS` = 32 | 32,421 |
| power at the workload (estimate, SRAMs typical) | | 10.0 mW | 415 mW |

Closed:

* the specification, interface note, design review and skew schedule;
* the bit-exact reference model and its cases;
* the RTL of both levels at full size, frozen at d597797, and the outline;
* the testbench: all 12 runs pass, also from a random start state, and they
  reach every reachable line and branch;
* the flow of both levels from synthesis to GDS, with clock trees, hold
  repair at FF, routing, fill, extraction and the GDS merge;
* the partition's sign-off: SIGNOFF PASS, and its own checks pass;
* the top's routing, DRC, LVS, IR drop (also summed with the partition's),
  constraints in both modes, crossings, clocks and power in its sign-off
  run;
* the scan shift through all 20 chains of the top (53,987 flip-flops) and
  both chains of the partition, and the four-state reset check of both
  levels, on the RTL and the netlists;
* mutants in CI for the partition;
* the top's clock skew in the own check, on the layout of run clock-4
  with the SRAM tree (`runs/bank_clock_tree.rst`), which has had no
  sign-off run yet.

Open (each stands in `signoff/pending` with its figure):

* the top's setup into `u_lane5` and at `scan_out[6]`, one hold path,
  and slew on detoured wires;
* one mutant of the fill's slot release survives the top's testbench
  (`runs/layout_closure.rst`);
* the top's mutant check runs in `make signoff` only, since it takes about
  half an hour;
* Verilator lets the second of two chained kit flip-flops take the first
  one's new value, so two reset-synchronizer unit tests fail there; they
  pass in the four-state simulator, which `make test` uses for them. The
  top-level testbench builds on its own models of those two kit cells.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface note, the design review, the skew schedule |
| `rtl/` | the RTL, one module per file; `rtl/macros/` the SRAM simulation models |
| `tb/` | the top-level testbench and its test plan |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | unit testbenches (`tests/unit/`), scan benches (`tests/scan/`) and generated cases (`tests/cases/`) |
| `constraints/` | SDC of both levels in the func and shift modes, and the flat design's additions |
| `flow/` | the Tcl flow: setup, floorplan, power grid, clock and stage scripts per block |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The test command is

    make ci

It runs the model's self-test and the case check and the unit testbenches;
the sign-off command's lock, design, bench and coverage checks on both
levels and its mutant check on the partition; and the partition's flow
through global placement with its constraint and floorplan checks, the
equivalence proof of that netlist against the RTL, and the early sign-off
of both levels. The three lines run side by side.

`make flow` takes both levels to GDS, `make signoff` does that and then
runs the sign-off command on both levels and the project's own checks
(`make own-layout-checks sim-checks`), and `make handoff` collects the
GDS, LEF, Liberty, netlist, SPEF and constraints in `build/handoff/`. Build
results go to `build/`.

Required tools: the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, KLayout,
Verilator, Yosys, Python 3 with NumPy, and the ASAP7 platform under
`$FLOW_HOME`.
