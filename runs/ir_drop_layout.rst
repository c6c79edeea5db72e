IR drop reports tied to the layout
==================================

The summed IR drop check (``make santiam_fec-check-ir-drop``) adds the static drop of the
top and of the partition on each rail, as the sign-off runs report them in
``build/signoff/LEVEL/report.json``, and holds the sum to the specification's 3%. It read
whichever reports it found and never asked which layout they came from, so it was only
sound right after both sign-off runs. A report of an earlier layout passed. With the top's
report of route-15's record run and the partition's report of route-16, against route-16's
final layout, it summed 1.589% on VDD and 1.688% on VSS and printed PASS. Route-16's own
sums are 1.646% and 1.782%.

Fix
---

Each sign-off report lists the sha256 of every file that its run read, by its path from
the checkout. Among them are the final DEF and GDS of its level, and the top's report also
holds the partition's GDS. The check now takes the folder of each level's final layout,
picks every recorded ``final.def``, ``final.odb``, ``final.gds``, ``final.spef`` or
``final.v`` of either level, and compares its checksum with that of the current file.

* A checksum that differs fails the check (exit 1), with a line that names the report's
  level, the file and both checksums.
* The check cannot run (exit 2) on a report of the other level, a report without inputs,
  one that records no DEF or database or no GDS of its own level, a checksum that it
  can't read, or a missing file.

The tie lines come ahead of the drop lines, which are unchanged. A report of another
layout fails with exit 1 even where its drops can't be read.

Runs
----

The runs used copies of route-16's final files of both levels and of both reports of the
release 1.3 sign-off run. The GDS of both levels in the build folder did not match the
reports. Both had been merged again after the sign-off runs, by a later ``make flow`` in a
checkout whose files had just been written, because the GDS rule compares file times with
``flow/common/gds_merge.py`` and does not use a stamp of content as the router's stages do.
KLayout writes the time of writing into the GDS. Read record by record against the hand-off
copies, the new files differ only in the dates of the library header and of every cell
(170 cells in the partition, 239 at the top), so the layout is the same. A checksum can't
show that, and the check fails on them (checksums shortened here and below):

.. code-block:: none

   tie santiam_fec: build/flow/fec_lane/final.gds recorded sha256 99f90257...8e67a37d, found 6d90bf12...04e3d90d: FAIL
   tie santiam_fec: build/flow/santiam_fec/final.def sha256 07100c61...81229a32: pass
   tie santiam_fec: build/flow/santiam_fec/final.gds recorded sha256 647ccf3f...fcfeaaca, found ba5f791b...dcdccfaa: FAIL
   tie fec_lane: build/flow/fec_lane/final.def sha256 1507914c...d6b506af: pass
   recorded checksums that differ from the current layout files: 3
   FAIL

The passing run used the GDS of both levels from ``build/handoff/``, which ``make
handoff`` copied from the files that the sign-off runs read, and whose checksums equal the
recorded ones:

.. code-block:: none

   tie santiam_fec: build/flow/santiam_fec/final.gds sha256 647ccf3f...fcfeaaca: pass
   tie fec_lane: build/flow/fec_lane/final.gds sha256 99f90257...8e67a37d: pass
   VDD: 1.646% (11.5 mV), limit 3%: pass
   VSS: 1.782% (12.5 mV), limit 3%: pass
   PASS

The failing case is the top's report of route-15's record run on the same files, given to
the target as ``IR_TOP_REPORT``:

.. code-block:: none

   tie santiam_fec: build/flow/fec_lane/final.gds recorded sha256 5b15ee14...f41893d2, found 99f90257...8e67a37d: FAIL
   tie santiam_fec: build/flow/santiam_fec/final.def recorded sha256 45ff07de...ce09c674, found 07100c61...81229a32: FAIL
   tie santiam_fec: build/flow/santiam_fec/final.gds recorded sha256 0508eb2f...94393b42, found 647ccf3f...fcfeaaca: FAIL
   VDD: 1.589% (11.1 mV), limit 3%: pass
   VSS: 1.688% (11.8 mV), limit 3%: pass
   recorded checksums that differ from the current layout files: 3
   FAIL

.. list-table::
   :header-rows: 1

   * - top's report
     - final layout
     - check before
     - check after
   * - route-16, release run
     - route-16, GDS that sign-off read
     - PASS, 1.646% and 1.782%
     - PASS, 5 checksums equal
   * - route-16, release run
     - route-16, GDS merged again
     - PASS, 1.646% and 1.782%
     - FAIL (exit 1), both GDS differ
   * - route-15, record run
     - route-16
     - PASS, 1.589% and 1.688%
     - FAIL (exit 1), DEF and both GDS differ
   * - earlier partial run without an IR check
     - route-16
     - cannot run (exit 2)
     - FAIL (exit 1), DEF and partition GDS differ

The partition's report was route-16's in every run. A report without inputs, one with a
shortened checksum, the partition's report given as the top's, a missing DEF and the same
folder given for both levels each stopped the check with exit 2, and a limit of 1.5% failed
both sums with exit 1.

Open items
----------

* The check failed on the build folder of release 1.3 as it stood, because its GDS had
  been merged again. The GDS is now written without dates (KLayout's
  ``gds2_write_timestamps``) and merged again only when the content of its inputs changes
  (commit 50929b1), and release 1.4's sign-off runs were made on such files.
* Only the final layout files are compared. The top's report also records the partition's
  LEF and timing views and both synthesized netlists, which the check does not compare.
  Neither report records the database, SPEF or final netlist.
