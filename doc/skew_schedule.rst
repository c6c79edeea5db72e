Skew schedule
=============

The clock trees of both levels are balanced to a skew bound of 40 ps, within the
specification's 100 ps. A few clock pins of the top are clocked apart from the rest on
purpose. Each such offset is at most 60 ps, sits on a top register or a bank clock pin, and
is listed here with its path and its reason. No offset sits on a partition's port registers,
which stay within the sign-off window around the mean arrival of their clock, and the
partition's core clock pin is balanced against the top's tree as a whole.

Offsets are counted against the mean arrival of ``core_clk`` at the top's registers. A
negative offset is an earlier clock.

How the offsets are built
-------------------------

The SRAM clock pins are taken off ``core_clk`` before the tree is built, because the tree
builder would otherwise put the 34 SRAMs on a macro tree of their own and clock them well
ahead of the registers beside them. Once the register tree stands, each SRAM gets one
``BUFx12f`` of its own, driven from the net one level above the leaf buffers of the
registers nearest to it. The SRAM is then clocked about one leaf stage ahead of those
registers. The flow's clock script for the top does this, and the layout checks take the
offsets below out of the measured skew.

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
     - payload writer to the payload buffer, payload buffer to payload_output
     - built like the banks; the write path has the slack to spare and the hold is paid
       as at the banks

Cost
----

The early read clock takes the same amount off the hold slack of the read path, which
passes four mux levels before the read register and has slack to spare. The early write
clock takes it off the setup slack of the write path, from a register beside the bank to
its pins. Both are measured at SS and FF on the final layout by the clock tree check.

Measured
--------

On the layout of run route-2 the clock tree check finds the offsets not yet built. The
SRAM buffers hang one level above the leaves, but the tree's levels differ in delay, and
the bank clocks arrive with the latest registers instead of 40 ps ahead of the mean. At SS
the latest bank read clock arrives at 446.9 ps and the registers between 354.1 and 456.5
ps, so ``core_clk`` shows 132.8 ps of skew at SS and 103.1 ps at FF with the planned
offsets taken out. The read stage and the write-pin hold close on this layout without the
offsets, and the skew miss stands in the pending list. The offsets are next to be built
from the measured arrival of each bank's leaf, rather than from the tree's level.
