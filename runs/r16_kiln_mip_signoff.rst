=======================================================
r16  kiln_mip with the moved M5 straps, ECO and sign-off
=======================================================

kiln_mip was built again from synthesis on a new machine, at commit
7592b03's scripts for kiln_mip (later commits up to d657bec change only the
top's branches of place.tcl, cts.tcl and grt.tcl, and add the ECO stage),
by make at four threads: the M5 straps at offset 1.356 um (commit 275e501),
40 ps of setup kept in hand by the repair at global routing and the same
margin kept by its hold repair. The routed database then took the ECO stage
(flow/scripts/eco.tcl, commit d657bec) and the final, view, GDS and picture
targets. The sign-off command ran on it with ``--record``; its figures are
in runs/signoff.csv.

1 Global and detailed routing
=============================

At global routing the repair reached +33.8 ps of setup (one weight write
input into macro 2) and +2.25 ps of hold, with 262 hold buffers. Hold
repair stopped short of its 10 ps margin on the write inputs of macro 2,
because a further buffer there would have cut into the 40 ps of setup
margin.

Detailed routing took 2 h 35 min, against 59 min in run r15. Its passes
counted 7,311, 1,922, 1,753 and then fewer, down to 19 after the eighth
pass; the ninth (the router's stubborn-tile pass) cleared them in about
half an hour. The 19 lay in two places in the channel between weight macros
0 and 1, one at (38.0, 32.8) um on boundary clock nets and one at x = 41 to
43 um, y = 1 to 11 um on the weight read-select buffer nets. Whether the
moved M5 straps or the other repair changes caused the slow passes was not
traced: a second build with the old offset was started and stopped before
its routing finished, to free the cores for the top.

2 Sign-off on the routed database
=================================

The first run, on the final database made from the routed one::

   SIGNOFF FAIL kiln_mip (not signed off): 25 passed; failed: ir; open: slack

ir failed only because its pending row had nothing left to cover: the
static drop on VSS fell from 0.50% (run r15) to 0.30% (2.13 mV) and on
VDD_MIP to 0.27%, under the 0.4% share. Setup at SS missed by 7.5 ps on 5
of 436 output ends, all behind weights/read_select[2], whose clock leaf is
20 ps later than the reference register's and whose select drives 53 and
108 loads through an INVx3 and a BUFx10 to the AO222 read muxes and then
the RVT port buffers::

   weights/read_select[2]/QN (SDFHx1_L)     72.9 ps
   weights/_124_/Y (INVx3_SL, 53 loads)     71.4 ps
   weights/place292/Y (BUFx10_L, 108 loads) 79.8 ps
   weights/_454_/Y (AO222x2_SL)            158.9 ps
   output1079/Y (BUFx4_R)                  124.3 ps
   slack                                    -7.5 ps

This session's own timing of the same database, with the SPEF of
extract.tcl read for each corner, read +2.6 ps, so 10.1 ps above sign-off.

3 ECO
=====

The ECO stage swapped each cell on a path within 15 ps of failing to its
SLVT twin, which has the same outline and pins, so no wire moved: 35 cells
(15 port buffers BUFx4_R, 18 hold buffers HB4xp67_R, the BUFx10_L and the
read_select[2] flop), none undone for hold. This session's setup went from
+2.6 ps to +15.9 ps and hold stayed at +8.3 ps. The final stage, the views
and the GDS were made again from the ECO database.

4 Sign-off after the ECO
========================

With the rows for ir and slack removed from signoff/pending, the run ended::

   SIGNOFF PASS kiln_mip: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

=====================================  ==================  ==================
Item                                   Run r15             Run r16
=====================================  ==================  ==================
Setup at SS (worst over modes)         -7.7 ps             +11.5 ps
Setup at TT, FF                        +81.1, +113.0 ps    +75.7, +104.2 ps
Hold, worst over corners               +0.6 ps (FF)        +5.1 ps (FF)
Clock skew, kiln_mip alone             78 ps               70.7 ps
Worst clock slew (TT)                  45.0 ps             42.4 ps
Static drop, VSS                       0.50%, 3.53 mV      0.30%, 2.13 mV
Static drop, VDD_MIP                   0.28%               0.27%
Power on the peak window               not listed here     24.8 mW
Utilization                            80%                 80.3%
Wire length                            182,012 um          181,404 um
Routing, DRC, LVS, gate simulation     pass                pass
Detailed routing (4 threads)           59 min              2 h 35 min
=====================================  ==================  ==================

The timing figures involve the typical-only weight macro views and are
estimates. The mean insertion from kiln_mip's pin that the final views
carry is 157.2 ps; the top's tree was balanced with the early views'
150.8 ps (from the clock-tree database), 6.4 ps less. The layout picture
is kiln_mip_final_r16.png.
