Partition mutant survivors
==========================

The mutant check of ``fec_lane`` at the release commit f5e5ccd left six survivors of its
draw of fifty:

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 209 s
           note: survivor 2 (all): rtl/chase_decoder.v:306: u_decoder.metric[13] stuck at 0
           note: survivor 21 (all): rtl/fec_lane.v:67: realign_port inverted
           note: survivor 92 (control): rtl/lane_framer.v:66: the value after 'if (!rst_n) begin' inverted, in the logic of u_framer.realign_delayed
           note: survivor 104 (control): rtl/lane_framer.v:137: bit 0 of the value after 'if (hunting || reject) begin' inverted, in the logic of u_framer.misses
           note: survivor 107 (control): rtl/lane_framer.v:118: u_framer.rst_n inverted in 'if (!rst_n) begin', in the logic of u_framer.waiting
           note: survivor 109 (control): rtl/lane_elastic_buffer.v:52: the value after 'if (!lane_locked) begin' stuck at 1, in the logic of u_elastic_buffer.overflow_toggle

Cause
-----

The ``misses`` mutant inverts bit 0 of the miss count's next value in every cycle, not
only while the framer hunts. Between two markers the bit flips 256 times and comes back,
so the count reads one higher or lower at each marker, and a lane unlocks after two
missed markers in a row instead of four. No case misses a marker, so no run saw it.

The ``waiting`` mutant clears the framer's wait at every edge, so a realign request sends
the lane hunting at once. It finds its marker at the next marker word instead of skipping
it, and relocks one superframe early. No run timed a relock after a request.

The other four change no output of the partition. The testbench notes argue each of them
and describe a side-by-side probe on random stimulus that showed none at an output in
four runs of 1,000,000 core cycles.

Fix
---

The noisy run now sends every lane's next three markers after its first codeword with one
sign inverted, and every lane must stay locked with its traffic in order. The skew run
times the relock of every lane but the shifted one after the realign request of its short
stops. The specification places the request at least 32 core cycles after a superframe
start, so each lane must read locked after its third marker from there, within the status
snapshot's age. The check is written from the framer's rules and the alignment window,
and it finds the markers from the lock words in ``case.txt``, checked against the marker
signs.

A first form of the relock check compared the lanes with one another, so that the request
time did not matter. It caught the ``waiting`` mutant on one lane in a scratch copy, but
the mutant check puts its mutant into ``fec_lane`` and so into all eight lanes, which then
relock early together. The run after that commit (f4290cf) still listed 107 as a survivor.
The check now times each lane against its own markers.

Runs
----

``signoff run signoff/fec_lane.toml --only mutants -j 4``, each in its own folder:

.. list-table::
   :header-rows: 1

   * - commit
     - all (bar 26 of 30)
     - control (bar 14 of 20)
     - survivors
     - time of the check
   * - f5e5ccd, before
     - 28
     - 16
     - 2, 21, 92, 104, 107, 109
     - 209 s
   * - f4290cf, missed markers and lanes compared
     - 28
     - 17
     - 2, 21, 92, 107, 109
     - 205 s
   * - 54f38e8, relock timed against the markers
     - 28
     - 18
     - 2, 21, 92, 109
     - 205 s

Mutant 104 now fails in the noisy run and mutant 107 in the skew run:

.. code-block:: none

   104,control,caught,test=noisy,"rtl/lane_framer.v:137: bit 0 of the value after 'if (hunting || reject) begin' inverted, ..."
   107,control,caught,test=skew,"rtl/lane_framer.v:118: u_framer.rst_n inverted in 'if (!rst_n) begin', in the logic of u_framer.waiting"

On the RTL the skew run reads the lanes locked 14 to 23 words after their third marker,
and every run takes the same time as before to within 0.1 s (skew 1.9 s, noisy 1.1 s).
In a scratch copy with the ``waiting`` mutant in every lane, each lane read locked about
240 words before its third marker.

The partition's CI line at df21c43, which adds the testbench notes to 54f38e8 (``signoff
run signoff/fec_lane.toml --only lock,design,bench,coverage,mutants -j 4``), took 4 min 37 s:

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 118 s
   PASS  coverage     3 of 3 items passed, 133 s
   PASS  mutants      2 of 2 items passed, 275 s
   SIGNOFF PARTIAL fec_lane (not signed off): 5 passed; not run: gatesim, size, ...

The times count from the start of the run, whose checks share the four jobs. Coverage
reads 100% of lines (341) and of branches (134), as in the release run. The mutant check
reads 28 of 30 and 18 of 20, with the same four survivors.

Not checked
-----------

* The top's mutant check, which runs the same bench, was not run after the change.
* The four arguments rest on reasoning and a random probe from a start of zeros, not on a
  proof.
* A lane's relock after an error realignment (8 errored codewords) is not timed. The
  false_marker run's requests come from that path, and its lanes lock on false markers
  first.
