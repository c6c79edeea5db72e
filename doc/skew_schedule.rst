Skew schedule
=============

The top's core clock is one tree from the ``core_clk`` port to about 7,200 registers of the
top, the eight partitions' ``core_clk`` pins and the 34 SRAMs. Most of these sinks are
balanced. A few groups are clocked apart on purpose, and each such offset is at most 60 ps,
sits on top registers or SRAM clock pins, and is listed here with its path and its reason.
No offset sits on a partition's port registers.

Offsets are counted against the mean arrival of ``core_clk`` at the top's registers that
have no offset. A negative offset is an earlier clock. A partition counts as balanced when
its pin arrival plus its own insertion, read from its timing view at the pin's slew, lies at
that mean, because its port registers launch and capture against the top's registers.

Schedule
--------

.. list-table::
   :header-rows: 1

   * - clock pins
     - offset (ps)
     - path
     - reason
   * - ``rclk`` of the 32 banks
     - -40
     - bank read to the read register beside the banks (loop edges 1 to 2)
     - the read stage holds the 218 ps access and the four mux levels of the read rotator
       in one cycle, so an early bank clock moves the access ahead
   * - ``wclk`` of the 32 banks
     - -40
     - write register to the bank write pins (loop edges 15 to 16), and the fill's bank
       writer to the channel banks
     - the SRAM needs 50 ps of hold at its write pins, and an early write clock pays it
       without a hold buffer on each of the 2,048 data pins
   * - ``clk`` of the two payload buffers
     - -40
     - payload writer to the payload buffer, payload buffer to ``payload_output``
     - the write pins need hold like the banks' do, and the write path has over 400 ps of
       setup slack
   * - ``u_read_rotator.partition_channel`` and ``partition_extrinsic``, the 2,048 read
       registers
     - +30
     - bank read to the read register (loop edges 1 to 2, the read stage)
     - the bank outputs drive 80 to 95 fF of mostly coupled wire to the first mux level,
       and with every coupling doubled the read stage missed the cycle by 29.5 ps on run
       route-28 with the early bank clock alone, while the read registers reach the
       partitions' ``dec_in_*`` pins with over 200 ps of their budget to spare
   * - ``u_write_rotator.bank_data``, the 1,024 write registers
     - +30
     - write-align register to write register (loop edges 14 to 15, the inverse stage)
     - the four inverse mux levels and their wires missed the cycle by 23 ps on run
       route-2, while the write register reached the bank pins with 256 ps to spare

   * - ``u_sequencer.read_rotation``, ``read_column_mode``, ``write_rotation`` and
       ``write_column_mode``, and ``u_fill.u_writer.captured_rotation``, the 11 select
       registers
     - -40
     - select register through its buffer tree to the read registers, the write registers
       and the fill's bank writer (loop edges 1 to 2 and 14 to 15)
     - each rotation or slice select drives up to 2,048 mux selects through a buffer tree
       that spans the bank array, and under the router's crosstalk forecast those trees
       were the longest part of the read stage (1,354 of 2,400 failing endpoints before
       the ECO on run route-36, with the select register 15 ps after the register mean),
       while the paths into the read rotation selects had 600 ps or more of setup to spare
       there
   * - ``u_fill.first_flags``, ``first_write`` and ``fill_slot``, 22 fill registers
     - +30
     - codeword-start check of the eight partitions' heads to the fill's first-codeword
       flags, first writes and slot
     - that check crosses the corner region, and under the forecast it missed the cycle by
       38.4 ps on run route-36, while every path from these registers had over 300 ps of
       setup to spare and the paths into them 37 ps or more of hold

A bank's read and write clocks share one buffer and carry the same offset.

Cost
----

* The early read clock takes 40 ps off the hold slack of the read path, which had 195 ps.
* The early write clock takes 40 ps off the setup slack from the write register to the
  bank pins, and the late write register another 30 ps. That path had 256 ps of slack.
* The late write register takes 30 ps off the hold slack of the paths into it, which the
  hold repair at FF pays.
* The late read register takes 30 ps off the top's share of the transport to the
  partitions' ``dec_in_*`` pins, which had over 260 ps of margin, and 30 ps off the hold
  slack of the paths into it, the rotator's selects among them, which the hold repair at
  FF pays. The bank read path into it keeps over 170 ps of hold.
* The early select registers take 40 ps off the hold slack of the paths that they start,
  and 40 ps off the setup slack of the paths into them.
* The late fill registers take 30 ps off the hold slack of the paths into them, which the
  hold repair at FF pays, and 30 ps off the setup slack of the paths that they start.
* The late read, write and fill registers lead the top's core scan chains, so that on a
  chain only the hop from the scan input pays their offset.

How the tree is built
---------------------

The clock script of the top builds the tree in these steps:

* The SRAM clock pins are taken off ``core_clk`` before the tree is built, because the tree
  builder would otherwise put the SRAMs on a tree of their own, well ahead of the registers
  beside them.
* The tree is built on the registers and the partition pins. The tree builder balances a
  partition pin by the ``max_clock_tree_path`` of the timing view. The tree uses BUFx8,
  BUFx12f and BUFx16f only, because BUFx4 on trunk wires of 100 um and more moved by 40 ps
  between the first global route and the one after the repairs.
* The design is routed globally, and the wires are priced by the extraction rules. On run
  route-2 this estimate foretold the extracted clock arrival at every sink to 2.3 ps
  (sigma), while placement estimates missed by 13 ps (sigma) and up to 50 ps. The router's
  tree repair then evens the tree out on these wires.
* Every leaf net that reaches read, write or late fill registers gets one BUFx8 in front
  of their clock pins. This adds 25 to 35 ps at SS.
* The early select registers leave the tree for one BUFx8 of their own at their centroid,
  whose tap on the register tree and cell are picked like an SRAM root's (below).
* The SRAMs get a clock tree of their own, described below, whose root hangs from one pin
  of the register tree.
* A partition whose flip-flops are early by more than half a buffer stage gets that many
  BUFx8 in front of its ``core_clk`` pin.

Every measurement in these steps follows a whole new global route. Incremental routes of
the changed nets missed the later full route by up to 40 ps.

SRAM clock tree
---------------

The 32 banks stand in eight pairs of columns, two banks to a column, and the clock pins of
a pair's two columns face each other across the pair's 17 um channel. The SRAM tree
follows that array, so that its branches match by construction:

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - count
     - place
     - wire to each load
   * - root
     - BUFx6f to BUFx16f, picked with the tap
     - 1
     - row above the banks, middle of the bank block
     - 73.4 um east or west
   * - trunk
     - BUFx16f
     - 2
     - row above the banks, middle of each half
     - 36.7 um east or west
   * - trunk
     - BUFx16f
     - 4
     - row above the banks, between two pairs
     - 18.4 um east or west and 21.2 um down the channel
   * - pair
     - BUFx16f
     - 8
     - channel centre, midway between the clock pins of the lower and upper bank
     - 5.5 um across and 17.0 um up or down
   * - bank
     - BUFx12f
     - 32
     - 3 um in front of the bank's clock pins, level with them
     - 3 um to ``rclk`` and ``wclk`` (50 fF)

Every buffer stands midway between the buffers it drives, and every level has one cell,
so every bank sees the same cells and the same wire lengths. The script finds the banks
by their master, pairs their pin columns from the west and places the buffers from the
pins' coordinates. It then legalizes the buffers, which moves them by at most 1.0 um, and
fixes them, so that no later placement moves one branch and not its twin.

A first version drove the eight clock pins of a pair (200 fF) from one BUFx16f. Its edges
took 200 ps at SS, and where the wire to one side of a pair took a detour, that side was
8 ps late, so every bank now has a buffer of its own. The trunk runs through the crowded
rows above the banks, where the router's detours set the east half of the tree 11 ps
behind the west half. The trunk and pair nets are therefore drawn at twice the width and
spacing on M4 to M7. That halved the gap in a trial route, but on the flow's own routes
the eastern pairs still lie 7 to 14 ps behind the western ones, which lie within 3 ps of
each other.

From its root to the bank pins the tree takes about 200 ps at SS, so its root needs the
clock at about the register mean less 240 ps, which only the upper levels of the register
tree give. The script picks the pin of an ungated net of the register tree, within 20 to
80 um of the root (120 or 160 um where nothing nearer lands within 3 ps of the target), whose arrival plus the wire to the root and the tree's delay is nearest
the bank target, the register mean less 40 ps. The upper nets lie about 24 ps apart, so
the root's cell is picked with the tap. The script measures the tree's delay for every
root cell on a new global route, picks again, and keeps the best of four rounds. A tap on
an upper net loads a large part of the register tree, so the register mean moves by up to
5 ps with the choice, and successive global routes of the same tree differ by up to 5 ps.

The two payload buffers stand one above the other with their clock pins on one edge. They
share one buffer in front of that edge, midway between their pins, whose tap and cell are
picked the same way.

At the end of the tree stage the arrivals are measured once more, and the stage's log and
its report ``7_cts_sram_clocks.rpt`` give every SRAM's target and arrival at SS and FF.
The offset comes from an earlier tap, not from a delay that holds across corners, so at FF
the banks lie less far ahead of the register mean than at SS.

Measured
--------

The clock tree check reads the extracted final layout at SS and FF, adds the partition's
own insertion from its timing view, and takes the scheduled offsets out of the skew. Run
route-7 is the layout of commit 54cee41, with one branch buffer for each SRAM hung from
the register tree. Run route-12 is the layout of release 1.0, with the SRAM tree above,
run route-14 the layout of release 1.1, whose routes to the partitions are held to their
port budgets, run route-15 the layout of release 1.2, repaired for the static crosstalk
bound, run route-16 the layout of release 1.3, repaired for the router's crosstalk forecast
too, run route-25 the layout of release 1.4, with spare cells (whose 84 flip-flops are
sinks of the register tree) and the lane bus budget, run route-28 the layout of release
1.5, with the lane clocks timed at 1,992.4 ps, and run route-31 the layout of release 1.6,
with the 2,048 read registers clocked late, and run route-35 the layout of release 1.7,
with the partitions' scan input routes at twice the spacing, the late registers at the
head of their scan chains and buffers on the paths from the banks' read data. Run route-40
is the final layout, of release 1.8, with the select registers clocked early and the
fill's first-codeword registers late.

.. list-table::
   :header-rows: 1

   * - figure
     - route-7
     - route-12
     - route-14
     - route-15
     - route-16
     - route-25
     - route-28
     - route-31
     - route-35
     - route-40
   * - insertion at SS (ps)
     - 438.3
     - 436.0
     - 409.0
     - 428.5
     - 422.2
     - 444.0
     - 411.1
     - 403.6
     - 457.3
     - 420.3
   * - skew at SS, offsets out (ps)
     - 102.1
     - 37.1
     - 44.3
     - 41.9
     - 59.9
     - 35.5
     - 36.6
     - 44.2
     - 53.6
     - 38.4
   * - insertion at FF (ps)
     - 277.7
     - 268.6
     - 258.6
     - 271.5
     - 264.3
     - 271.9
     - 265.9
     - 262.6
     - 283.1
     - 265.1
   * - skew at FF, offsets out (ps)
     - 72.5
     - 45.4
     - 54.8
     - 55.4
     - 55.7
     - 44.5
     - 47.6
     - 61.2
     - 57.8
     - 61.7
   * - hold buffers of the top (share of cell area)
     - 3.75%
     - 6.35%
     - 6.08%
     - 6.41%
     - 8.29%
     - 11.00%
     - 7.04%
     - 9.42%
     - 8.13%
     - 7.10%

The offsets as built, against the mean arrival of the top's 4,907 core clock registers
without an offset (398.3 ps at SS, 247.7 ps at FF), and the hold that the paths they move
keep at each corner, were read from route-40 by ``make santiam_fec-skew-offsets``. The
reference mean leaves out every register group of the schedule. The hold of the write
registers is taken to the banks' write data, mask, enable and address pins, 4,352 in all:

.. list-table::
   :header-rows: 1

   * - clock pins
     - scheduled (ps)
     - at SS (ps)
     - at FF (ps)
     - hold of the paths moved, SS / FF (ps)
   * - ``rclk`` of the 32 banks
     - -40
     - -34.3 (357.7 to 371.0)
     - -16.3 (227.6 to 235.4)
     - bank read to read register: +197.6 / +197.6
   * - ``wclk`` of the 32 banks
     - -40
     - -34.9
     - -16.8
     - write register to bank write pins: +147.7 / +41.4
   * - ``clk`` of the payload buffers
     - -40
     - -47.8
     - -30.0
     - 
   * - ``u_read_rotator.partition_*``
     - +30
     - +20.8 (406.9 to 427.3)
     - +4.5
     - into the read registers: +31.2 / +10.8
   * - ``u_write_rotator.bank_data``
     - +30
     - +27.7 (422.9 to 430.6)
     - +8.3
     - into the write registers: +48.2 / +13.5
   * - ``u_sequencer.read_rotation``
     - -40
     - -36.0
     - -16.8
     - from them: +129.1 / +68.9
   * - ``u_sequencer.read_column_mode``
     - -40
     - -36.6
     - -17.4
     - from it: +136.7 / +65.2
   * - ``u_sequencer.write_rotation``
     - -40
     - -36.9
     - -17.7
     - from them: +119.1 / +49.7
   * - ``u_sequencer.write_column_mode``
     - -40
     - -37.1
     - -17.8
     - from it: +120.3 / +63.6
   * - ``u_fill.u_writer.captured_rotation``
     - -40
     - -34.7
     - -15.6
     - from them: +86.2 / +37.0
   * - ``u_fill.first_flags``
     - +30
     - +40.2
     - +28.9
     - into them: +52.0 / +13.8
   * - ``u_fill.first_write``
     - +30
     - +40.8
     - +29.9
     - into them: +61.7 / +20.4
   * - ``u_fill.fill_slot``
     - +30
     - +43.1
     - +30.7
     - into them: +80.1 / +30.0

The hold that the offsets cost is paid by the hold repair at FF. The paths into the late
read registers keep 10.8 ps at FF, those into the late write registers 13.5 ps, and those
into the late fill registers 13.8 ps. On route-40 the top's hold buffers take 7.10% of
its cell area and 6.64% of the whole block's. Every offset stays within the
60 ps allowed, and that of the fill slot comes closest, at 43.1 ps at SS.

At SS the banks and the select registers land 3 to 6 ps short of the 40 ps aimed and the
payload buffers 7.8 ps beyond it, the read registers 9.2 ps and the write registers 2.3 ps
short of the 30 ps aimed, and the late fill registers 10 to 13 ps beyond it. At FF every
offset is smaller: the banks lie 16.3 ps ahead of the register mean, the select registers
15.6 to 17.8 ps, the read and write registers only 4.5 and 8.3 ps behind and the fill
registers 28.9 to 30.7 ps. The offsets come from
earlier or later taps and one buffer stage, not from delays that hold across corners, and
these corner differences were not traced further.

On route-35 the offsets read -31.9, -32.5, -44.9, +42.1 and +57.6 ps at SS (banks' read and
write clocks, payload buffers, read and write registers) and -14.8, -15.4, -26.8, +20.5 and
+30.3 ps at FF, against the mean of 4,937 registers (416.7 ps at SS).

On route-28 the offsets read -35.9, -36.6, -46.2 and +25.6 ps at SS and -20.0, -20.6,
-34.4 and +12.9 ps at FF, against the mean of the top's 6,911 other registers (402.0 ps at
SS), with the read registers not yet clocked late. On route-25 they read -37.0, -37.6,
-41.4 and +42.3 ps at SS, and on route-16 -46.4, -47.1, -46.3 and +46.4 ps. On route-15
the offsets read -34.2, -34.8, -44.1 and +27.7 ps, and on route-14 -35.3, -36.0, -44.0 and
+32.7 ps at SS.
