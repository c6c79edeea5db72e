Decoupling cell capacitance
===========================

The fill is to use the kit's decoupling cells, and the kit's Liberty views
hold none of them, so we measured their capacitance between VDD and VSS
and their leakage from the extracted cell netlists. The table below was
printed by ``OUT=build/measure/decap scripts/measure/decap/run.sh`` at
commit 19bb878.

Method
------

- Each cell is read from the kit's extracted RVT and LVT netlists, with
  BSIM-CMG loaded into ngspice through OSDI and the model cards of the TT
  and SS corners. TT runs at 0.7 V and 25 C, SS at 0.63 V and 100 C.
- The capacitance is the imaginary part of the supply current under 1 V of
  AC on VDD, at 1 MHz. It moves by under 0.1% up to 1 GHz.
- The leakage is the sum of the transistors' gate currents. The cell holds
  every n-channel gate at VDD and every p-channel gate at VSS, so the gate
  oxides are its only path between the rails. The supply current itself
  carries rounding noise of up to a few picoamperes, as large as the
  leakage itself.
- As a reference, INVx1's input pin takes the charge of a 10 ns ramp each
  way, and its leakage is averaged over both input states.

Result
------

::

   Liberty views searched for a DECAP cell: 106 under /opt/orfs/flow/platforms/asap7/lib/NLDM, found in: none

   Decoupling cells, capacitance between VDD and VSS at 1 MHz and leakage from VDD
   cell                   width um     TT fF  TT fF/um     TT nA     TT nW     SS fF  SS fF/um     SS nA     SS nW
   DECAPx1_ASAP7_75t_R       0.216     0.560     2.594   0.00235   0.00164     0.489     2.264   0.00311   0.00196
   DECAPx2_ASAP7_75t_R       0.324     1.134     3.500   0.00470   0.00329     0.992     3.060   0.00623   0.00392
   DECAPx4_ASAP7_75t_R       0.540     2.191     4.058   0.00939   0.00658     1.906     3.530   0.01246   0.00785
   DECAPx6_ASAP7_75t_R       0.756     3.248     4.296   0.01409   0.00986     2.821     3.732   0.01869   0.01177
   DECAPx10_ASAP7_75t_R      1.188     5.360     4.511   0.02348   0.01644     4.648     3.912   0.03115   0.01962
   DECAPx1_ASAP7_75t_L       0.216     0.566     2.622   0.00321   0.00224     0.495     2.293   0.00426   0.00268
   DECAPx2_ASAP7_75t_L       0.324     1.146     3.537   0.00641   0.00449     1.004     3.098   0.00851   0.00536
   DECAPx4_ASAP7_75t_L       0.540     2.215     4.103   0.01283   0.00898     1.931     3.576   0.01703   0.01073
   DECAPx6_ASAP7_75t_L       0.756     3.285     4.345   0.01924   0.01347     2.858     3.781   0.02554   0.01609
   DECAPx10_ASAP7_75t_L      1.188     5.420     4.563   0.03207   0.02245     4.710     3.964   0.04257   0.02682

   Reference, inverter input pin A from a 10 ns ramp, against Liberty
   cell                   corner width um      fF   fF/um Liberty fF  diff %      nA      nW Liberty nW  diff %
   INVx1_ASAP7_75t_R          TT    0.162   0.615   3.797      0.620    -0.8  0.0522  0.0365     0.0512   -28.6
   INVx1_ASAP7_75t_R          SS    0.162   0.574   3.544      0.579    -0.8  0.8521  0.5368     0.7072   -24.1

The deck's pin capacitance is within 1% of Liberty at both corners, and
the script fails beyond 5%. The deck's inverter leakage is 24% to 29% under
Liberty. A decoupling cell leaks through its gates alone, while the
inverter leaks mostly through its off transistor, so that gap does not
carry over directly, and we treat the leakage figures as estimates.

Notes
-----

- The Liberty views searched were the 106 files of the platform's NLDM
  folder, which hold the cells of every flavor at TT, SS and FF, the extra
  flip-flop views and the SRAMs. None holds a DECAP cell.
- The compiled model is BSIM-CMG 111, and the cards were written for 107.
  ngspice ignores the cards' ``version``, ``coremod``, ``capmod`` and
  ``nseg``.
- DECAPx2 at SS did not converge at the default current tolerance (1 pA),
  so the decoupling deck runs at 100 pA. DECAPx4 at TT gives the same
  gate currents at both tolerances.
- The cell netlists hold no wiring of the rails themselves, so the
  capacitance of the power grid is not included.
- Not run: the FF corner, the SLVT flavor and DECAPx2b.
