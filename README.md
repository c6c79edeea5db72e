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

![santiam_fec after placement](doc/images/santiam_fec.png)

The picture shows the placed top: the west arm holds `u_lane0` to
`u_lane5`, the south arm `u_lane6` and `u_lane7`, and the corner region the
32 banks in column pairs, with the two payload buffers at the notch's inner
corner. It is drawn by `make doc/images/santiam_fec.png`.

## Status

The design is **not signed off**. This is a trial netlist: both levels are
synthesized at full size, scan-stitched and placed, and the testbench
passes on the RTL. No level has a clock tree, routing or a whole sign-off
run yet. Layout figures come from run trial-3 (commit 8843fcb, whose
synthesized RTL is unchanged since), and the throughput from the sign-off
command's bench check at commit 460ee13; `runs/README.rst` has every
run.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, fec_lane (placed, ideal clock) | 1.0 ns | WNS +37.4 ps, TNS 0 | trial-3 |
| setup at SS, santiam_fec (placed, ideal clock) | 1.0 ns | WNS +41.6 ps, TNS 0 | trial-3 |
| throughput, median cycles per codeword | at most 64 | 64 (mean 64.4) | bench `workload` |
| fec_lane size | about 25,000 cells | 26,935 cells, TEST_PATTERNS = 32 | trial-3 |
| santiam_fec size, top alone | 20,000 cells (limit 40,000) | 31,180 cells | trial-3 |
| partition utilization at start | 58% | 58% at floorplan, 59.9% placed | trial-3 |
| clock tree, hold at FF, hold buffers, SLVT share | see the specification | not run yet | |
| IR drop, DRC, LVS, antennas | see the specification | not run yet | |

Closed:

* the specification, interface note and design review, with the second
  review's six cases settled in the design;
* the bit-exact reference model and its cases;
* the RTL of both levels at full size, and `TEST_PATTERNS` set from the
  first synthesis;
* the testbench: all 12 runs pass in the sign-off command's bench check;
* constraints of both modes, and placement of both levels within 50 ps of
  timing.

Open:

* clock trees, routing, GDS and a whole sign-off run of both levels;
* the skew schedule, hold repair at the fast corner and the power grid's
  IR drop;
* the scan shift simulation, flat timing and the project's other own
  checks;
* mutants are not yet in CI: the sign-off command's mutant check fails
  before drawing a mutant, because its run of the testbench on the RTL as
  Yosys reads it (flattened) hits the register-file model's read/write
  collision check at about 1,475 ns in every traffic run, while the same
  testbench passes on the RTL as written; the cause is not found yet;
* Verilator lets the second of two chained kit flip-flops take the first
  one's new value, so two reset-synchronizer unit tests fail there; they
  pass in the four-state simulator, which `make test` uses for them.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface note, the design review |
| `rtl/` | the RTL, one module per file; `rtl/macros/` the SRAM simulation models |
| `tb/` | the top-level testbench and its test plan |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | unit testbenches (`tests/unit/`) and generated cases (`tests/cases/`) |
| `constraints/` | SDC of both levels in the func and shift modes |
| `flow/` | the Tcl flow: setup, floorplan, power grid, scan and placement per block |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The test command is

    make ci

It runs the model's self-test and the case check, the unit testbenches,
the sign-off command's lock, design and bench groups on both levels, the
partition's flow through global placement with its constraint and floorplan
checks, the equivalence proof of that netlist against the RTL, and the
early sign-off of both levels. `make flow` synthesizes and places both
levels. Build results go to `build/`.

Required tools: the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD, Verilator, Yosys,
Python 3 with NumPy, and the ASAP7 platform under `$FLOW_HOME`.
