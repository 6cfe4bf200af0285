=====================================
r46 Release run: clean make signoff
=====================================

This run is the release run of kiln-rmd 1.0. It is one `make -j2 signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit 2be120e, with an empty
build folder, started at 06:46:58 UTC. Both levels end SIGNOFF PASS. Of
the project's own checks, every one passes except clock insertion at SS
(clock_skew) and the placed utilization band (cell_share), which stay
in signoff/pending. The run differs from run r45 only in the sizing of
the top's clock tree and in the pending list.

1 Clock pin slew
================

Run r45's top missed sign-off's clock pin slew limit at TT at 8 of
22,019 register clock pins (63.97 ps against 60), all on the leaf net
clknet_leaf_1075. Its BUFx4 drives 22 registers of kiln_array's reduced
queue, and a second BUFx4 leaf (clknet_leaf_1059) covers the same 17 x
14 um. The tree stage sizes each cell to bring its registers' mean
arrival to the median of its level, and allowed any size that kept the
registers below it under 70 ps at SS on the placement estimate. The
leaf read 65.8 ps there. The stage also never read the clock gates'
pins: BUFx4 distribution nodes drove tap-level clock gates at up to
92.5 ps SS. Sign-off judges register pins only, but those gates read
67.5 ps at TT routed.

A probe read the slew at every register and clock gate clock pin of run
r45 on the tree stage's database (placement estimate, SS and TT), on the
global route database (global routing estimate, TT) and on the final
database with its SPEF (TT), and compared them by driving net. Routed
TT over the tree stage's SS estimate was 0.73 at the median and at most
1.02 over nets estimated at 45 to 55 ps. clknet_leaf_1075 read 0.97 of
its estimate. Routed TT over the global routing estimate was 0.95 at the
median and at most 1.14, again on clknet_leaf_1075.

Commit 2be120e changes the sizing in flow/scripts/tree_kiln_rmd.tcl. A
size is allowed only where the registers below the cell and the clock
pins that it drives itself (registers, clock gates and SRAMs) stay
under 55 ps at SS on the placement estimate. After every level is
sized, each cell whose own clock pins still read over 55 ps steps up a
size, from the leaves up. A first version also held the inputs of the
tree's own buffers to 55 ps, and the spread of mean arrivals at the
leaf level rose from 78.7 to 111.7 ps. That version was not kept.

The tree stage's lines of this run are listed below. The leaf level's
spread equals run r45's, and 14 distribution nodes that drive clock
gates took a larger size.

.. code-block:: text

   cts: distribution 3        64 cells, spread of mean arrivals  61.6 ps before sizing,  55.2 after
   cts: tap level            344 cells, spread of mean arrivals  89.6 ps before sizing,  70.2 after
   cts: leaf level          1642 cells, spread of mean arrivals 114.2 ps before sizing,  78.7 after
   cts: leaf level          1642 cells,   0 size steps for slew, worst slew at their clock pins  54.7 ps
   cts: tap level            344 cells,   0 size steps for slew, worst slew at their clock pins  53.7 ps
   cts: distribution 3        64 cells,  14 size steps for slew, worst slew at their clock pins  55.3 ps

The slews at the 22,019 register clock pins and 281 clock gate pins are
listed below. The r45 and new global routing rows are the probe's, the
routed rows sign-off's (registers) and the probe's (gates).

===============================  =================  ==============  ============
Database, parasitics, corner     Registers, worst   Registers over  Clock gates,
                                                    60 ps           worst
===============================  =================  ==============  ============
r45 global route, estimate, TT   63.4 ps            6               70.6 ps
r45 final, SPEF, TT              63.97 ps           8               67.5 ps
r46 global route, estimate, TT   50.0 ps            0               56.6 ps
r46 final, sign-off, TT          48.1 ps            0               not read
===============================  =================  ==============  ============

The r46 global route row comes from a trial of the new tree stage on
run r45's placed database, in a scratch folder, whose tree stage lines
and global route slack equal this run's.

2 Stages
========

Synthesis, floorplan and placement of both levels are byte for byte
those of run r45 (the top's placed database is identical), and
kiln_mip's final netlist equals run r45's. The top's stages from the
clock tree on are listed below. Setup is at SS and hold at FF, from each
stage's own timing.

==============  ===================================  ===================================
Stage           r45                                  r46
==============  ===================================  ===================================
Clock tree      setup +0.64, hold -247.5 ps,         setup +1.14, hold -247.5 ps,
                10,775 hold buffers                  10,461 hold buffers
Global route    +0.18 / +9.30 ps, 0 overflow         -0.19 / +10.00 ps, 0 overflow,
                                                     1,493 and 144 hold buffers
Detailed route  0 violations, 46 min 37 s, 46.6 GB   0 violations, 38 min 58 s, 46.0 GB
ECO             87 SLVT, 3 slew, 1 RVT swap,         33 SLVT, 2 slew, 3 RVT swaps,
                +21.75 / +3.43 ps                    +8.25 / -0.54 to +17.26 / +2.34 ps
Final           60.1%                                60.1%
==============  ===================================  ===================================

The three RVT swaps are the ECO stage's hold rule of run r45: scan
inputs of kiln_array under 2 ps at FF, taken from -0.5, -0.3 and
+1.2 ps to +10.9, +11.5 and +13.3 ps.

3 Sign-off
==========

kiln_mip was judged first, from 08:36 UTC, and the top after it.

.. code-block:: text

   SIGNOFF PASS kiln_mip: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  clocks       24 of 24 items passed, 1144 s
   PASS  ir           3 of 3 items passed, 1123 s
   SIGNOFF PASS kiln_rmd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's sign-off figures are listed below beside run r45's second run.

======================  ==================  ===================
Figure                  r45                 r46
======================  ==================  ===================
Verdict                 SIGNOFF OPEN        SIGNOFF PASS
Setup at SS             +21.8 ps            +17.3 ps
Setup in shift mode     +118.4 ps           +120.8 ps
Hold at FF              +3.4 ps             +2.3 ps
Hold at SS              +7.5 ps             +5.6 ps
Clock pin slew at TT    63.97 ps            48.1 ps
Port register skew      not read            20.1 ps (at most 50)
Power, peak window      98.7 mW             98.8 mW
IR drop, VDD/VSS/MIP    1.31, 1.74, 0.69%   1.31, 1.74, 0.69%
Final utilization       60.1%               60.1%
Mutants, all, control   96.7%, 90.0%        96.7%, 90.0%
======================  ==================  ===================

The layout pictures of this run are runs/kiln_rmd_final_r46.png and
runs/kiln_mip_final_r46.png (the flow's image stage, reduced as in the
run table). kiln_mip's layout is that of run r45.

Both levels were then judged again with the release bars
(`signoff run --release`, each with its own --out), from 09:38 to
10:08 UTC, in the same folder with the recorded runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS kiln_mip: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS kiln_rmd: 30 passed; not applicable: frozen, antenna, rebuilt, faults

kiln_mip's figures equal run r45's: setup +13.2 ps, hold +7.8 ps, clock
slew 46.2 ps, drop 0.24% on VSS and 0.22% on VDD_MIP. The run recorded
runs/signoff.csv.

4 Own checks
============

make own-checks, as make signoff runs it after sign-off, gave the
results below on the final files.

.. code-block:: text

   SCAN SHIFT PASS
   RESET XCHECK PASS
   XPROP PASS
   XPROP CHECK PASS
   POWER CYCLE PASS
   CLAMP CHECK PASS
   flat_timing mode=func corner=SS setup_wns_ps=15.4 ... hold_wns_ps=5.6 ... result=PASS
   flat_timing mode=func corner=FF setup_wns_ps=227.4 ... hold_wns_ps=2.3 ... result=PASS
   flat_timing mode=shift corner=FF setup_wns_ps=594.4 ... hold_wns_ps=2.3 ... result=PASS
   clock_skew mode=func corner=SS sinks=25049 insertion_ps=392.1 skew_ps=78.2 ... result=FAIL
   clock_skew mode=func corner=FF sinks=25049 insertion_ps=291.0 skew_ps=68.4 ... result=PASS
   cell_share level=both logic=142124 logic_slvt=22973 logic_share_pct=16.164 ... result=PASS
   utilization level=kiln_rmd database=place ... utilization_pct=57.10 range=53.0..55.0 result=FAIL

make signoff therefore ended with status 2, after both SIGNOFF PASS
lines. Skew meets 80 ps at both corners (78.2 ps at SS, 68.4 ps at FF).
Insertion at SS is 392.1 ps against 350 (395.3 ps in run r45), and the
placed utilization 57.10% against the band of 53 to 55%, as in run r45,
since the placement is the same. Both stay in signoff/pending.

5 Hand-off
==========

make handoff and make handoff-check ran in the same folder once the
final files were written, beside the sign-off runs, and passed every
item (08:37 to 08:56 UTC). OpenSTA's read-back of the top equals
sign-off's slacks.

.. code-block:: text

   handoff_timing level=kiln_rmd mode=func corner=SS setup_ps=17.3 hold_ps=5.6 ... result=PASS
   handoff_timing level=kiln_rmd mode=func corner=FF setup_ps=227.4 hold_ps=2.3 ... result=PASS
   handoff_timing level=kiln_mip mode=func corner=SS setup_ps=11.5 hold_ps=29.4 ... result=PASS
   handoff_timing level=kiln_mip mode=shift corner=FF setup_ps=9073.9 hold_ps=4.3 ... result=PASS
   handoff_harness level=kiln_rmd setup_SS_ps=622.4 hold_SS_ps=167.4 ... result=PASS
   handoff_gds level=kiln_rmd top=kiln_rmd cells=227 size_um=340.740x170.370 ... result=PASS

6 Time
======

make signoff took 2 h 50 min 8 s of wall time (/usr/bin/time), from
06:46:58 to 09:37:07 UTC, with the hand-off beside it. The phases are
listed below.

=============================================  ==================
Phase                                          UTC
=============================================  ==================
Both levels to GDS                             06:47 to 08:36
kiln_mip sign-off                              08:36 to 08:40
Top sign-off                                   08:40 to 09:06
Own checks                                     09:06 to 09:37
=============================================  ==================

The top's detailed routing ended at 08:30 after 38 min 58 s. It was
the largest process, at 46.0 GB on the machine's 47 GB.

7 Not checked
=============

The clock gates' pin slews of the final database were not read (the
probe of section 1 ran on run r45's and on the trial's global route).
The tree's new sizing was judged on one placement only. The hold margin
at FF (+2.3 ps) is the smallest of the recent runs and rests on the
ECO stage's RVT swaps.
