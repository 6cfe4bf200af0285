===================================================
r17  Top placed, clocked and routed again: corner relief
===================================================

The top was built again from synthesis on a new machine, on kiln_mip's
early views of run r16 (its clock-tree database, 150.8 ps mean insertion),
with the stages run one by one by the Makefile's command lines (floorplan,
scan and power grid at commit 7592b03, placement at 56c2a09's script,
the clock tree at 153a5c1 (its script has since changed only in a comment), global routing as given below). Synthesis gave
the same outline as before, 340.74 x 170.37 um.

1 Placement with a partial blockage
===================================

Run r12's detailed routing left 6,744 of its 7,145 violations in one box at
kiln_mip's northwest corner. A partial blockage (40%) over x = 96 to
122 um, y = 72.6 to 92 um now holds the cells there during global
placement: they covered 17.1% of the box's 465 um2 after global placement,
and 17.6% after legalization and repair.

The first placement stopped in legalization with DPL-0004: the legalizer
takes any blockage as a hard one, and found the 56 taps and end caps that
stand inside the box out of their rows. The blockage is now removed once
global placement is done (commit 56c2a09), and the stage was finished from
its global-placement database. Setup with ideal clocks: -7.5 ps on one
kiln_refgen register (TNS -7.5 ps), 55% utilization. The layout picture after
placement is kiln_rmd_place_r17.png, where the thinned box shows at
kiln_mip's northwest corner.

2 Clock tree
============

The first tree's repair read -103.9 ps of setup (TNS -4.7 ns) and added
9,522 hold buffers. Its hold report showed kiln_mip's clock pin with an
ideal latency of -150 ps: read_sdc adds to what an earlier read set, so
the ideal latency that the top's constraints give kiln_mip's pin before the
tree exists stayed through every later read in the stage, and hid the
tap's real arrival. The stage now removes it once the tree is built
(commit 153a5c1). Built again, the tree's repair read -1.2 ps of setup
(TNS -1.2 ps) and added 10,016 hold buffers for 10,341 ends that started
with hold misses, so the latency was not what drove the hold buffers. The
ends were not sorted by kind; the worst ones in the reports are scan
shifts (QN to SI), on clk between registers on different leaves and on
reg_clk with its 300 ps hold uncertainty, where hold stayed at -234 ps
(the register port's request registers, as in run r09).

The balancing target, the mean arrival at registers that a gate drives
directly, was 391.3 ps; 998 ungated leaves got one more buffer, and the
mean arrival over the top's clk registers was 387.3 ps at SS with
placement parasitics, against 350 ps (about 420 ps in run r09). kiln_mip's
pin hangs on clknet_1_0_1_clk (target 196.5 ps).

3 Global routing
================

The first try kept half of M2 to M4 in the whole blockage box. Because the
box touches kiln_mip and source macro 3, whose gcells have no capacity,
the router wrapped those capacities round to 65,534 (43 GRT-0113
warnings), and its resource table showed more derated than original
tracks on M2 to M4. That try was stopped. The stage now stops on any
GRT-0113, and the reserve covers the box less 2 um next to both macros.

Kept in the box less 2 um next to both macros, the reserve left global
routing in its overflow iterations for 111 minutes without an end (the
stage's output was held back by the check on GRT-0113, so the overflow
figures of those iterations were not seen), and that try was stopped too.
Beside it, the same stage without the reserve, the partial blockage of
placement alone, routed with no overflow in 51 minutes (29 extra
iterations) at 18.0% use, 1,088,550 um of wire::

   M2             1052506        373598           35.50%             0 /  0 /  0
   M3             1979525        650593           32.87%             0 /  0 /  0
   M4             1520922        251305           16.52%             0 /  0 /  0
   Total          8473251       1527360           18.03%             0 /  0 /  0

so the reserve was taken out (commit af32091), and that database went on.
With global-route parasitics, setup read -88.8 ps before repair and
+0.96 ps after it; hold repair then added 1,376 buffers, and the stage
ended at 58% utilization with these figures:

=====================================  ==================  ==================
Item                                   Run r09             Run r17
=====================================  ==================  ==================
Setup at SS, worst                     -18.6 ps            -14.9 ps
Setup at SS, TNS                       -51 ps              -30.4 ps
Hold at FF, worst                      +9.5 ps             +9.5 ps
Overflow                               0                   0
Utilization                            58%                 58%
=====================================  ==================  ==================

The worst ends are u_regs/lambda[3] to kiln_satd's bit_cost registers
(-14.9 and -7.6 ps) and one register-port crossing under its 1 ns bound,
request_wdata[17] to access_wdata[17] (-7.6 ps). 17 pins exceed the
320 ps slew limit in the stage's report (grt_electrical.txt), up to 510 ps
on u_regs/wire9394/A; 13 of them are inputs of kiln_refgen cells _44739_
to _44766_. A short session on the global-route database read their nets:
the 13 kiln_refgen pins are the loads of one TIELOx1 (u_refgen/_23502_,
32 loads over 46 x 55 um), which no stage splits (the flow does not call
repair_tie_fanout), and the three worst are long-wire buffer nets of the
register port (u_regs/net20512, net20509, net20508), each a BUFx16f
driving one load across a box 130 to 163 um wide from x = 105 um at
y = 9 to 36 um, that is, from kiln_mip's west side to its east side, which
the route must go round. Why the repair at this stage left them was not
traced.

4 Detailed routing
==================

Detailed routing of that database started at eleven threads (the
Makefile's command line, with the 24 GB swap file of run r12 made again on
the new machine). Its first pass counted as run r12's did at the same
points, more slowly::

   Completing 30% with 12493 violations.  elapsed 00:12:38, 30.6 GB
   Completing 40% with 12493 violations.  elapsed 00:21:26, 30.8 GB
   Completing 50% with 12493 violations.  elapsed 00:28:52, 33.1 GB

   Completing 80% with 32356 violations.  elapsed 01:01:16, 38.7 GB
   Number of violations = 50535.          elapsed 01:29:15, peak 41.5 GB

(run r12: 12,351 at 30% after 5 min 14 s, and 50,612 after the first pass
in 37 min 21 s, at 41.2 GB). The first pass thus counts nearly as run
r12's did, 2.4 times more slowly on this machine, and it gives no report
of where its violations lie (the router reports every fifth pass). In
run r12 the corner's share showed only from the later passes, which had
not run when this was written, so whether the corner's violations are
gone is not yet known; the routing cannot outlive the session, so the
next one starts it again from the global-route database.
