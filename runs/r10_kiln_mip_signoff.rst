======================================
r10  kiln_mip second pass and sign-off
======================================

kiln_mip was built again by make from synthesis to GDS with the scripts of
commit 3c3d398, which answer run r08's misses: gates that drive their
registers directly take the x4 cell, the M5 and M7 straps stand twice as
dense, and global routing repairs slew and load with a 15 ps margin. The
sign-off command was then run with ``--record``, which wrote the level's
figures to runs/signoff.csv. It ended::

   SIGNOFF FAIL kiln_mip (not signed off): 23 passed; failed: ir, record;
   open: slack, clocks, electrical

ir and record fail only because their pending rows had nothing left to
cover, and the rows are removed. The figures before and after are listed
below.

=====================================  ==================  ==================
Item                                   Run r08             Run r10
=====================================  ==================  ==================
Output setup at SS (sign-off)          -23.5 ps, 54 ends   -35.0 ps, 23 ends
Output setup TNS                       -0.473 ns           -0.255 ns
Hold (sign-off)                        +6.8 ps             +4.8 ps
Clock slew at TT over 60 ps            49 pins, 66.1 ps    1 pin, 61.9 ps
Slew over 320 ps                       83 pins, 370 ps     28 pins, 324 ps
Static drop, VDD_MIP and VSS           0.57%, 0.77%        within 0.4%
Gate simulation                        20 of 22            22 of 22
Mean insertion from the pin at SS      166.1 ps            156.7 ps
Setup at SS (flow's extraction)        -16.1 ps            -31.9 ps
=====================================  ==================  ==================

The remaining output miss is the read data of weight macro 2 to
wt_rdata[233], whose route runs from the east macro to the north edge.
Detailed routing took 10 iterations, the last three on one or two
stubborn violations, and ended clean. Routing, DRC and LVS pass. The ECO
stage was not run.
