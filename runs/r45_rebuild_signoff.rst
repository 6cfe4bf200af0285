=====================================
r45 Rebuild and sign-off of r44's RTL
=====================================

This run built both levels from an empty build folder with the RTL of
run r44 (two matrix slots, an array queue of 31 beats) and signed them
off. The physical build ran in a fresh clone of commit bc0e6ba, whose
RTL, constraints and flow equal those of the later commits except for
the two ECO changes below. Its command was make -j2 of the sign-off
files and pictures, from 01:07 to 03:06 UTC (1 h 59 min). The clone was
then brought to each later commit with git pull, and make reran only
the ECO and final stages that the changed eco.tcl feeds. Sign-off ran
with --record at commit 833f898 for both levels, and the own checks
with make final-checks, side by side. A single `make signoff` from a
clean checkout of one commit was not run.

1 Stages
========

The stage figures of the top are listed below, beside those of run r39.
Setup is at SS and hold at FF, from each stage's own timing.

==============  ===================================  ===================================
Stage           r39 (b355241)                        r45
==============  ===================================  ===================================
Synthesis       108,365 cells                        114,050 cells
Floorplan       54.6%                                56.4%
Placement       +12.96 ps, 18 nets split, 71 bufs    -1.24 ps, 26 nets split, 103 bufs, 57%
Clock tree      setup -8.69, hold +9.95 ps           setup +0.64, hold -247.5 ps (reg_clk
                                                     scan paths), 10,775 hold buffers
Global route    +10.46 / +10.00 ps, 0 overflow       +0.18 / +9.30 ps, 0 overflow,
                                                     1,168 and 145 hold buffers
Detailed route  0 violations, 41 min, 43.2 GB        0 violations, 46 min 37 s, 46.6 GB
ECO             39 SLVT swaps, +29.52 / +2.18 ps     87 SLVT swaps, 3 slew swaps, 1 RVT
                                                     swap for hold, +21.75 / +3.43 ps
==============  ===================================  ===================================

The clock tree stage's hold repair stopped with RSZ-0064 at -248.6 ps
on reg_clk's scan chain (u_regs/reg_rdata[1]/SI, 300 ps of hold
uncertainty), where run r39's reached +10.0 ps. The global routing
stage's repair and hold chains then took every path to +10.0 ps. The
detailed router's peak of 46.6 GB is 1 GB under the machine's 47 GB,
with no swap used.

2 ECO changes
=============

The first ECO read a routed hold miss of -4.13 ps at FF, a scan input
fed straight from u_array/product_ptemp0[3], whose clock came 59 ps
before the capturing register's:

.. code-block:: text

   u_array/product_ptemp0[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   278.3
   u_array/operand_coef[31][7]$_DFF_P_/SI                     282.0 arrival
                                                               286.1 required
                                                                -4.1 slack (VIOLATED)

The ECO stage now gives a hold path under 2 ps at FF the RVT twin of a
cell along it, startpoint first, while setup through the cell keeps
15 ps (commit 0c80e8b). The flop's RVT twin took the path to +7.5 ps
and the worst hold to +3.43 ps, with setup unchanged.

Sign-off at 0c80e8b then failed the slew limit at two pins,
u_refgen/_28441_/Y and the buffer it drives over bd_data[38], at
324.2 ps against 320, where the ECO session read the pin under 320. The
stage now swaps drivers of pins over 300 ps (commit 833f898), which
took u_refgen/_28441_, u_refgen/_28442_ and u_sched/_08095_ at the top
and one hold buffer of kiln_mip's weights to SLVT. Sign-off at 833f898
passed the electrical check at both levels.

3 Sign-off
==========

kiln_mip ended SIGNOFF PASS, 27 checks, with its figures as in run
r39 (setup +13.2 ps at SS, hold +7.8 ps at FF, clock slew 46.2 ps, VSS
drop 0.24%). Its netlist before the ECO equals run r39's.

The top's first run at 833f898 ended as below.

.. code-block:: text

   FAIL  clocks       21 of 24 items passed, 1996 s
           fail slew/func/TT: 63.97 ps (at most 60), u_array/g_entry[2].entry[33]$_DFF_P_/CLK; 8 of 22019 pins over
   FAIL  levels       0 of 1 items passed, 0 s
           fail kiln_mip: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  goals        15 of 16 items passed, 0 s
           fail pending/bench_cycles_per_mode_one_phase: nothing fails under the pending row ...: remove the row
   SIGNOFF FAIL kiln_rmd (not signed off): 26 passed; failed: clocks, levels, goals

The levels item failed because kiln_mip's own run, started beside the
top's, had not yet recorded its judgement of the rewritten kiln_mip
GDS. The goals item failed on the pending row of the one-mode phase
rate, which the run read before the row was removed, and every goal
figure passed, bench_cycles_per_mode_one_phase at 32.0. The clock slew
miss is a real one. Its worst pin lies on clknet_leaf_1075, whose BUFx4
SLVT buffer drives 22 registers of kiln_array's reduced queue over
17.5 x 15 um. No buffer of that width drives harder, so the fix needs a
larger leaf placed and routed again, and it is listed in
signoff/pending. The top's sign-off was run again with the new pending
list after kiln_mip's run had ended (section 5).

The top's figures of the first run are listed below.

======================  ==================  ===================
Figure                  r39                 r45
======================  ==================  ===================
Setup at SS             +29.5 ps            +21.8 ps
Hold at FF              +2.2 ps             +3.4 ps
Clock pin slew at TT    54.8 ps             63.97 ps
Cells placed            120,034             127,410
Final utilization       58%                 60.1%
Worst IR drop           1.71%               1.74%
Mutants, all, control   96.7%, 90.0%        96.7%, 90.0%
One-mode phase rate     37.25               32.0
======================  ==================  ===================

4 Own checks
============

make final-checks on the final files of 833f898 gave the results below.

.. code-block:: text

   SCAN SHIFT PASS
   RESET XCHECK PASS
   XPROP PASS
   XPROP CHECK PASS
   POWER CYCLE PASS
   CLAMP CHECK PASS
   flat_timing mode=func corner=SS setup_wns_ps=19.9 ... hold_wns_ps=7.5 ... result=PASS
   flat_timing mode=func corner=FF setup_wns_ps=230.1 ... hold_wns_ps=3.4 ... result=PASS
   flat_timing mode=shift corner=FF setup_wns_ps=593.4 ... hold_wns_ps=3.4 ... result=PASS
   clock_skew mode=func corner=SS sinks=25049 insertion_ps=395.3 skew_ps=79.6 ... result=FAIL
   clock_skew mode=func corner=FF sinks=25049 insertion_ps=294.2 skew_ps=65.8 ... result=PASS
   cell_share level=both logic=142481 logic_slvt=23037 logic_share_pct=16.168 ... result=PASS
   utilization level=kiln_rmd database=place ... utilization_pct=57.10 range=53.0..55.0 result=FAIL

Every flat timing session passes. Skew now meets 80 ps at both corners,
where run r39 had 88.0 ps at SS, but the insertion at SS rose from
378.1 to 395.3 ps against 350. The placed utilization is 57.10%
against the band of 53 to 55%. Both stay in signoff/pending.

5 Second sign-off of the top
============================

The top's sign-off ran again at 833f898 with --record, after kiln_mip's
run had ended and with the clock slew rows on the pending list, from
05:40 to 06:14 UTC. It recorded runs/signoff.csv.

.. code-block:: text

   SIGNOFF OPEN kiln_rmd (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Its figures equal the first run's, except for power, which now counts
kiln_mip's own: 98.7 mW, with drops of 1.31% on VDD, 1.74% on VSS and
0.69% on VDD_MIP at the top. The first run read 73.8 mW and 0% on
VDD_MIP, because kiln_mip's judgement was not yet recorded.

6 Hand-off
==========

make handoff and make handoff-check on the final files of 833f898
passed every item. The read-back gives sign-off's slacks for the top:

.. code-block:: text

   handoff_timing level=kiln_rmd mode=func corner=SS setup_ps=21.8 hold_ps=7.5 ... result=PASS
   handoff_timing level=kiln_rmd mode=func corner=FF setup_ps=230.0 hold_ps=3.4 ... result=PASS
   handoff_timing level=kiln_mip mode=func corner=SS setup_ps=11.5 hold_ps=29.4 ... result=PASS
   handoff_timing level=kiln_mip mode=shift corner=FF setup_ps=9073.9 hold_ps=4.3 ... result=PASS
   handoff_gds level=kiln_rmd top=kiln_rmd cells=227 size_um=340.740x170.370 ... result=PASS

7 Not checked
=============

The seven clock pins over 60 ps other than the worst were not traced.
The integration notes were not updated with this run's figures.
