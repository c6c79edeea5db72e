Trial netlist
=============

The first synthesis and placement of both levels at full size. It decided
the test-pattern count and showed that both levels place at 1.0 GHz.

First synthesis and TEST_PATTERNS
---------------------------------

The plan sets ``TEST_PATTERNS`` after the first synthesis, to bring
``fec_lane`` nearest 25,000 cells. Synthesis of the partition gave:

.. list-table::
   :header-rows: 1

   * - TEST_PATTERNS
     - fec_lane cells
     - registers
     - area (um2)
     - distance from 25,000
   * - 16 (trial-1)
     - 19,160
     - 5,426
     - 3,085
     - 5,840
   * - 32 (trial-2)
     - 27,253
     - 5,860
     - 4,048
     - 2,253

We set ``TEST_PATTERNS`` to 32. Placed setup slack stayed positive
(+45.6 ps against +35.3 ps at 16 patterns), because the decoder
evaluates half of its test patterns each cycle in both cases.

Cells by unit (trial-3, units kept whole for counting; the flat netlist
differs by under 1%):

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - cells
     - area (um2)
   * - fec_lane
     - chase_decoder
     - 20,967
     - 2,682
   * - fec_lane
     - lane_elastic_buffer
     - 3,458
     - 812
   * - fec_lane
     - decision_buffer
     - 1,675
     - 394
   * - fec_lane
     - lane_framer
     - 746
     - 102
   * - fec_lane
     - lane_clamp
     - 135
     - 25
   * - santiam_fec
     - read_rotator
     - 12,119
     - 1,642
   * - santiam_fec
     - write_rotator
     - 7,205
     - 1,164
   * - santiam_fec
     - fill_control
     - 5,604
     - 848
   * - santiam_fec
     - ahb_regs
     - 2,405
     - 336
   * - santiam_fec
     - payload_writer
     - 1,535
     - 205
   * - santiam_fec
     - payload_output
     - 1,424
     - 893
   * - santiam_fec
     - iteration_sequencer
     - 964
     - 153

The top comes to 31,180 cells against the requirements' estimate of 20,000
and the plan's 26,000 (limit 40,000). The rotators are as the plan
estimated; the difference is the fill (5,600 cells against about 1,600),
whose 512-bit capture register and 1,024-bit bank write register the plan
did not count, and the register crossings of ``ahb_regs``. The partition
has 5,825 registers against the plan's 4,000, because the elastic buffer is
32 words deep (see the design review, S6) and the decoder holds about 2,400.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - fec_lane
     - santiam_fec
   * - outline (um)
     - 87.3 x 87.8 core
     - L, 516.7 x 325.9, corner region 298.6 x 131.2
   * - utilization after placement
     - 59.9%
     - 50.3% (partitions counted as macros)
   * - WNS / TNS at SS (ps)
     - +37.4 / 0
     - +41.6 / 0
   * - scan chains (flip-flops)
     - core 3,530, lane 2,291
     - core 3 chains, hclk 1 chain

The partition was floorplanned for 58% with scan flip-flops counted, and
repair took it to 59.9%. Placement at the top needed setup repair before
the clock tree: the first floorplan, with the banks spread over 16 columns
across the corner region, missed by about 250 ps on the read rotator, and
packing the banks into column pairs beside the rotator logic brought it to
met. Two paths came within 250 ps before repair and could return: the fill's
combination of the lane head tags in the cycle they arrive, and the write
rotator's rotation register, which drives 1,024 mux selects.

Not run: clock tree synthesis of the top, hold repair, the fast corner,
routing, IR drop and every sign-off check beyond the early one.
