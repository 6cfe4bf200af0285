=========================================================
r15  kiln_mip with one macro per clock leaf, sign-off
=========================================================

kiln_mip was built again from its clock tree with commit b6df407's
scripts (each weight macro on a clock leaf of its own, driven by a
BUFx12f, and 25 ps of setup kept in hand by the repair at global
routing), by ``make kiln_mip-route`` and the final, view, GDS and picture
targets at four threads, beside the top's detailed routing. The sign-off
command was run on it with ``--record``. Its first result::

   SIGNOFF FAIL kiln_mip (not signed off): 23 passed; failed: ir, clocks,
   electrical; open: slack

clocks and electrical fail only because their pending rows had nothing
left to cover. With those rows removed and the VSS drop listed, the run
was repeated with ``--record`` on the same files, and ended::

   SIGNOFF OPEN kiln_mip (not signed off): 25 passed; open: ir, slack

Its figures are in runs/signoff.csv. The figures beside run r14's
are listed below (sign-off's, except the route time and the mean
insertion, which the view stage writes).

=====================================  ==================  ==================
Item                                   Run r14             Run r15
=====================================  ==================  ==================
Setup at SS, outputs                   -5.2 ps, 1 end      -7.7 ps, 2 ends
Setup at SS, registers and macros      met                 -5.0 ps, 2 ends
Worst setup at TT, FF                  +65.9, +97.7 ps     +81.1, +113.0 ps
Hold, worst over corners               +4.4 ps (FF)        +0.6 ps (FF)
Worst clock slew (TT)                  62.7 ps             45.0 ps
Slew, load, fanout                     none over           none over
Static drop, VDD_MIP                   0.29%               0.28%
Static drop, VSS                       0.48%, 3.39 mV      0.50%, 3.53 mV
Clock skew, kiln_mip alone             82 ps               78 ps
Mean insertion from the pin at SS      152.7 ps            152.4 ps
Wire length                            182,537 um          182,012 um
Routing, DRC, LVS, gate simulation     pass                pass
Detailed routing (4 threads)           71 min              59 min
=====================================  ==================  ==================

The clock slew miss is gone. The 25 ps kept in hand at global routing did
not carry through: the worst ends are again the weight outputs behind
weights/read_select[2], which drives the selects of 256 read multiplexers,
and now also two weight write inputs into macro 1: wt_wdata[117] passes
two hold buffers (HB4xp67, 282 ps at SS), put in for the macros' 50 ps
input hold at FF, ahead of the BUFx4 input buffer that drives the write
data of all three macros (59 fF). The VSS drop stands where it stood in run r14, at the
east end of the rows in the channel between macros 0 and 1, where
clkbuf_balance_14 stands at x = 43.25 um; so the cause is the grid there
(the rows end short of the VSS strap on M5 at 43.85 um), not the
particular cells.
