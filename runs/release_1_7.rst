Release 1.7
===========

Release 1.7 repairs the escape from a marker pattern that lies within the port skew of the
true marker on two lanes or more, which release 1.6 never escaped, and lays both levels
out again with the change, to recover two of the top's crosstalk figures that earlier
layouts had met. The RTL changes are in the framer, which is part of the partition, and in
the fill at the top, and the partition gets a new output port, so no ECO of route-29 and
route-31 could carry them, and there is no ECO script or patch of those layouts to keep.

Repair
------

.. list-table::
   :header-rows: 1

   * - case
     - cause
     - repair
     - runs, and their failure on release 1.6
   * - Two lanes carry the marker's signs in the word after the marker (or 8 words before
       it), and one of them is reset onto the pattern. The window passes and every codeword
       fails, for ever.
     - An error run sends every lane a request, and each framer moves on to its next
       candidate, so the lane on the pattern goes to the marker and the other lane to its
       pattern. One of the two is always on a pattern, and the window takes the offset as
       skew.
     - The framer flags a second match in the 8 words before its marker (new partition
       port ``lane_alternate``). Error runs in a row with no correct codeword between
       them form a search: every lane, then the flagged lanes, then the others, then the
       flagged lanes one at a time in Gray code order.
     - ``marker_skew_after`` and ``marker_skew_before``: "no escape from the pattern
       within the skew 13145 ns after the first errored codeword: REALIGNS reads 6, 6 error
       runs, 49 codewords garbled"

On the new RTL at seed 1, ``marker_skew_after`` escapes after 2 error runs, 5.14 us after
the first errored codeword, and ``marker_skew_before`` after 3 error runs and 7.71 us,
against the specification's bounds of 2 and 3 runs (6.2 and 9.3 us). All 23 runs of the
top-level testbench pass in Verilator and, at seed 1, in the four-state simulator from a
random two-state start. The fill's unit bench and the framer's unit bench
check the new rules and fail on the RTL of release 1.6.

The first version of the search stepped through the flagged lanes in Gray code order from
the second error run, with the flag raised by a second match on either side of the marker.
It escaped both new runs after 4 error runs (9.76 and 9.25 us), and route-32 was laid out
with it. On it ``marker_lockstep`` failed its bound: REALIGNS read 25 against at most 18.
With the pattern in every codeword, all eight lanes showed the flag, and the second error
run sent its request to lane 0 alone, which then stepped through nine failed windows on its
own. Once the flag shows only a match before the marker, the lanes on the later of two
candidates are known, and the second and third runs move the later and then the earlier
lanes together. ``marker_lockstep`` is back at 16 requests (37.9 us), as on release 1.6,
and ``marker_escape_idle`` and ``marker_five_lanes`` keep their 16 and 24.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - route-32
     - first search rule; the partitions' scan input routes at twice the spacing; the ECO's
       hold cells at pins judged with every coupling doubled
     - GDS. Static bound met (+9.7 ps), forecast hold at FF in shift mode met (+3.1 ps),
       forecast setup -18.2 ps at 9 endpoints. Top hold buffers 7.15%. Overflow 4,069
       tracks. Not kept, because its search broke ``marker_lockstep``
   * - route-33
     - revised search rule
     - GDS. Static bound -0.4 ps at one read register, forecast setup -47.4 ps at 25,
       forecast hold at FF in shift mode -5.2 ps at two lane bus pins of ``u_lane3``. Top
       hold buffers 10.27%, over the limit. Overflow 9,506 tracks
   * - route-34
     - the late registers lead their scan chains; the small pin hold cell in the L flavor
     - GDS. Top hold buffers 8.32%. Static bound -29.0 ps at 3 read registers, forecast
       setup -53.1 ps at 41 endpoints, forecast hold at FF in shift mode -17.0 ps at
       ``u_lane3/lane_data[41]``. Overflow 5,673 tracks
   * - route-35
     - route-34 from its detailed route: the ECO buffers paths from the banks' read data,
       and the trim stage takes back swaps that gain nothing
     - GDS, final layout. Static bound met (+7.5 ps), every hold target of both estimates
       met (forecast at FF in shift mode +3.0 ps), forecast setup -72.5 ps at 76 endpoints.
       Top hold buffers 8.13%

Scan inputs of the partitions. On route-31 the static bound missed at
``u_lane3/scan_in[0]``, which functional mode holds to 40% of the period. With every
coupling doubled the route from the ``scan_in[6]`` port lost 96 ps against its extracted
timing (+96.3 ps extracted, -0.1 ps doubled, -15.8 ps under the forecast). The top's
global route now draws the 56 to 67 nets from the scan ports to the partitions' scan
inputs at twice the spacing. On route-32 the same pin read +105.1 ps extracted and +16.4 ps
doubled, and the lowest of the upper row's scan inputs +43.7 ps.

Lane bus hold in shift mode. On route-31 the forecast put ``u_lane3/lane_data[53]`` 10.0 ps
short of hold at FF in shift mode. The forecast raises the partition pin's hold time from
30.4 to 66.3 ps in that mode (31.7 ps in functional mode) and speeds the route by 45 ps.
The ECO's hold repair could not add delay there, and its delay cell at the pin was never
placed, because it read the pin's setup room under the forecast with the flow's own limit
on the lane route, which the forecast put at -19.3 ps, while the sign-off constraints left
450 ps. The ECO now reads that room with every coupling doubled (89.2 ps there on route-31)
and falls back to a small buffer where the delay cell does not fit. On route-32 the pins
reached +3.1 ps.

Hold buffers. Route-33's top hold buffers came to 10.27% of its cell area. Of its 11,984
hold cells, 2,546 stood on the scan inputs of the read registers, and its chains entered a
read register from an earlier clocked register 569 times (49, 338 and 182 in the three
core chains) and a write register 182 times. The late registers now lead their chains, so
that the scan port's hop alone pays their offset.

Read stage. On route-34 the static bound missed by 29.0 ps at
``u_read_rotator.partition_channel[549]``: the output of ``u_channel14`` drove 88.8 fF of
wire to the first mux level, and with every coupling doubled the wire and that AO32 took
459.6 ps. The ECO sizes cells on failing paths but adds no buffers, so that its repairs
do not crowd the bank array. Paths from the banks' outputs within the setup margin are now
also repaired with buffers, 28 endpoints on route-34. On route-35 the static bound reads
+7.5 ps.

Trim. On route-34 the trim stage swapped 122 cells to SLVT and took the static bound from
-28.2 to -28.4 ps. Some of them stood on the lane routes of ``u_lane3``, which the flow's
own transport limits put under the doubled estimate although the sign-off constraints
leave them hundreds of ps, and their faster edges took ``u_lane3/lane_data[41]`` from +0.9
to -17.0 ps of forecast hold at FF in shift mode. Swaps that gain nothing are now taken
back. On route-35 the stage kept 20 swaps, which took the ECO's -9.1 ps to -5.5 ps in the
flow's own constraints.

Forecast setup. The router's forecast still misses setup at SS in functional mode, at
-72.5 ps on 76 endpoints of route-35, 69 of them read registers. On route-32 their worst
paths ran from the sequencer's rotation registers through the select fan-out of the read
rotator (149 ps of clock-to-output into 40.6 fF, 132 ps through an INVx11 into 55.4 fF,
then six buffers of 34 to 46 loads each), and on route-35 the worst ones start there too. The ECO sizes these cells but adds no buffers,
and it did not close them in any of the four layouts. This figure was not part of the
repair, and it stands in ``signoff/pending``.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record``, started at d0ac4e3 on route-35, gave SIGNOFF PASS
for both levels and wrote ``runs/signoff.csv``:

.. code-block:: none

   figures: ... synth_cells=26862 ... power_mw=10.388 period_ns=1 setup_slack_ns=0.075152 hold_slack_ns=0.013049 ...
   SIGNOFF PASS fec_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=32933 ... power_mw=408.42 period_ns=1 setup_slack_ns=0.05622 hold_slack_ns=0.007125 ...
   PASS  mutants      4 of 4 items passed, 2880 s
   PASS  drc          3 of 3 items passed, 3417 s
   SIGNOFF PASS santiam_fec: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed but the top's crosstalk check, which stands in ``signoff/pending``
for its forecast setup alone:

.. code-block:: none

   santiam_fec final.odb: hold buffers 9085 cells of 633.3 um2, 8.13% of 7792.4 um2 of the design's cells, limit under 10%: pass
   VDD: 1.584% (11.1 mV), limit 3%: pass
   VSS: 1.722% (12.1 mV), limit 3%: pass
   flat func SS setup: worst slack 49.1 ps ... flat func FF hold: worst slack 7.5 ps
   santiam_fec func setup_SS, couplings doubled: pass
   santiam_fec func setup_SS, forecast: FAIL (u_read_rotator.partition_channel$_DFF_P_/D 69, ...)
   santiam_fec shift hold_FF, forecast: pass
   SCAN SHIFT PASS santiam_fec: 20 chains, 54763 flip-flops, 7192 shift cycles

The mutant draws caught 27 of 30 and 16 of 20 control mutants in the partition, and 27 of
30 and 15 of 20 at the top. Their new survivors are argued in the testbench's notes: four
in the framer's alternate flag, which the framer's unit bench catches or which equal the
RTL, and at the top the flag's update at word 128 (caught by the framer's unit benches),
the payload writer's condition that coverage excludes, and the sequencer's slot write,
which differs only with two codewords waiting for a stream at once. No run with the
release bars (``SIGNOFF_ARGS=--release``) was made for release 1.7.

.. list-table::
   :header-rows: 1

   * - figure
     - route-29 and route-31 (release 1.6)
     - route-35 (release 1.7)
   * - sign-off setup / hold, top
     - +84.4 / +7.7 ps
     - +56.2 / +7.1 ps
   * - sign-off setup / hold, partition
     - +67.6 / +13.9 ps
     - +75.2 / +13.0 ps
   * - crosstalk, static bound setup, top
     - -0.1 ps (1 endpoint)
     - +7.5 ps
   * - crosstalk, forecast hold at FF in shift mode, top
     - -10.0 ps (3 endpoints)
     - +3.0 ps
   * - crosstalk, forecast setup, top
     - -21.9 ps (10 endpoints)
     - -72.5 ps (76 endpoints)
   * - hold buffers, top
     - 9.42%
     - 8.13%
   * - summed IR drop, VDD / VSS
     - 1.644 / 1.946%
     - 1.584 / 1.722%
   * - power at the workload, whole block
     - 406.7 mW
     - 408.4 mW

Not checked: the escape with patterns on both sides of the marker on different lanes
(the search's Gray code steps) was run only in the fill's unit bench, not in the top-level
testbench, and no search over more than three lanes was simulated. The forecast setup
figure got worse on the final layout and was not traced beyond its worst paths.
