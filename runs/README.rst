Runs
====

Each row is one run of the flow from a clean build folder at the commit
named, at 8 threads. Slack is setup at SS (0.63 V, 100 C) with 5% OCV and
30 ps of uncertainty, on the placed design with ideal clocks and estimated
wires. Hold, overflow and DRC are not measured before clock tree synthesis
and routing, so those columns are empty until then. Area is the cell area
that the placer reports, macros included at the top.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial-1
     - f5bb831
     - fec_lane
     - detailed placement
     - +35.3
     - 0
     - 
     - 
     - 
     - 3,085 (synthesis)
     - `Trial netlist`_
   * - trial-1
     - f5bb831
     - santiam_fec
     - detailed placement
     - +54.1
     - 0
     - 
     - 
     - 
     - 
     - `Trial netlist`_
   * - trial-2
     - e3e906d
     - fec_lane
     - detailed placement
     - +45.6
     - 0
     - 
     - 
     - 
     - 4,649
     - `Trial netlist`_
   * - trial-2
     - e3e906d
     - santiam_fec
     - detailed placement
     - +11.4
     - 0
     - 
     - 
     - 
     - 84,250
     - `Trial netlist`_
   * - trial-3
     - 8843fcb
     - fec_lane
     - detailed placement
     - +37.4
     - 0
     - 
     - 
     - 
     - 4,589
     - `Trial netlist`_
   * - trial-3
     - 8843fcb
     - santiam_fec
     - detailed placement
     - +41.6
     - 0
     - 
     - 
     - 
     - 83,721
     - `Trial netlist`_

.. _Trial netlist: trial_netlist.rst

Open items
----------

* No level has a clock tree, routing, GDS or a whole sign-off run yet.
* ``signoff run --only mutants`` on santiam_fec fails before any mutant
  is drawn: with no mutant on, every traffic run of the testbench on the
  flattened RTL stops on the register-file model's collision check (first
  at 1,475 ns, for example ``u_channel12`` address 4), while the testbench
  passes on the RTL as written. A flattened copy of the RTL (Yosys
  read_slang, proc, flatten) reproduces it in Verilator: from 1,469 ns the
  fill writes channel slot 0 (write addresses 3 to 5) while the sequencer
  reads slot 0 (read addresses 0 to 14), so the fill there takes a slot
  that is still being decoded, which the RTL as written never does. The
  cause is not found yet. Replacing the clock gate of each lane's head
  register by an enable, in a scratch copy, did not change it, so that
  gate is ruled out; the other clock-gated registers and the lanes' first
  alignment (codeword 9 flattened against 17 as written) are the next
  things to compare.
* Hold is not repaired and the fast corner is not loaded in the flow.
* The top places about 40,000 repair buffers on its long nets, which
  needs a look at layer assignment before routing.
* The power grid of the top hangs its M7 straps over the partitions; IR
  drop has not been analysed.
