=========================================================
r20  Top with kiln_mip at x = 148 um, through global routing
=========================================================

Both levels were built again from synthesis on a new machine, by make,
from commit d289a39 (kiln_mip at x = 148 um, commit 1463859), at the
Makefile's thread counts: four for every stage of kiln_mip and for the
top's placement and clock tree, eight for the top's global routing.
Synthesis gave the netlists of the RTL freeze again: 103,749 cells at the
top and the same outline, 340.74 x 170.37 um.

1 Placement
===========

Setup with ideal clocks +3.72 ps, TNS 0, 54% utilization (31,457 um2 of
cells, taps and macros). The relief box follows kiln_mip's northwest
corner, x = 136.0 to 162.0 um, y = 72.63 to 92.03 um; its cells cover
18.6% of its 504.4 um2 after legalization and repair. The repair gave
every tie-cell load a tie cell of its own (269 inserted). The layout
picture is kiln_rmd_place_r20.png.

The placed database was routed globally twice outside the flow, by a
script kept outside the repository, at two threads, as in run r19:

===========================================  ========  =====================
Reserve, congestion iterations               Overflow  Wire length
===========================================  ========  =====================
25% on M2 to M7, 10 iterations               219       955,522 um
25% on M2, none on M3 to M7, 30 iterations   0         947,654 um
25% on M2 to M7, 30 iterations               0         953,056 um
===========================================  ========  =====================

All 219 overflowed gcells of the first belonged to one net,
u_sched/net8100, on a row at y = 44 um straight across kiln_mip. It is a
net of placement's long-wire buffering: a scheduler register at
(66, 32) um drives, through two BUFx3 and two BUFx16f cells, one INVx1 at
(291.9, 33.3) um east of kiln_mip, and the last BUFx16f was legalized at
(145.4, 33.3) um, west of kiln_mip's edge at 148 um. With 30 iterations
the router took it round kiln_mip. The 25% reserve on M2 to M7 also
routed with no overflow, so the top's global-routing stage now keeps the
kit's 25% on M2 to M7 (commit eae11a1), where since run r09 it kept none
on M3 to M7 because the window at x = 108 um overflowed with any.

2 Clock tree
============

The balancing target was 390.2 ps over 916 gated registers; 1,030
ungated leaves got one more buffer, and the mean arrival at the top's
clk registers was 386.0 ps at SS with placement parasitics, against
350 ps (387.3 ps in run r17). kiln_mip's pin hangs on clknet_1_0_1_clk
(target 195.2 ps). Setup after the tree's repair +1.32 ps; hold repair
put in 9,894 buffers and stopped at -234.3 ps on the register port's
scan paths on reg_clk, whose 300 ps of hold uncertainty the repair does
not reach, as in runs r09 and r17.

3 Global routing
================

The first run of the stage was started with the stage's old layer
reserve: the clock tree ended while the new reserve was being committed,
so make started global routing from the old script. It routed with no
overflow in 4 min 12 s and was stopped, since the script had changed
under it (run r18 showed what a running stage reads from a changed
script).

The second run, with the kit's 25% on M2 to M7, routed with no overflow
in 4 min 42 s (21.85% of the tracks used). Setup read -38.97 ps before
repair and +7.0 ps after it, but hold repair then put 549 buffers in and
the stage ended at -22.75 ps (TNS -0.090 ns): eight reg_clk to clk
crossings, request_wdata to access_wdata in the register port, each
through seven HB4xp67 cells (about 830 ps at SS) against its 1 ns bound.
The move of crossings off hold chains (flow/scripts/hold_chains.tcl)
had run before hold repair with a bound of 0 ps and found nothing to
move; the crossings were at +7 ps or more then. The stage now moves every
crossing within 100 ps of its bound, before hold repair and again after
it, with another hold repair when anything moved (commit 98f065b).

The third run stopped in the move with STA-2204. A guard on path points
without a pin (commit 7a5ac4b) did not help: the fourth run stopped in
the same place. A traced copy of the stage up to the move, kept outside
the repository, showed the cause: a path from pwr_mip_iso_n, which a
maximum delay bounds and no clock launches, has no start clock. Such
paths are now passed over and the guard is taken back (commit 5782527).

The fifth run, at commit 5782527, ended as follows. The move found
nothing before hold repair and moved 37 crossing pins after it, and the
second hold repair put 10 more buffers in.

=====================================  ==================
Item                                   Fifth run
=====================================  ==================
Overflow                               0
Tracks used (M2 to M7, 25% reserve)    21.85%
Wire length                            1,010,587 um
Setup at SS, global-route parasitics   +2.38 ps
TNS                                    0
Hold at FF                             +10.01 ps
Hold buffers (tree, then routing)      9,894, then 559
Utilization                            58% (33,414 um2)
Run time                               25 min (global route 3 min 23 s)
=====================================  ==================

4 kiln_mip again
================

kiln_mip was built again from synthesis on this machine by make at four
threads: floorplan to clock tree at commit d289a39, global routing,
detailed routing, ECO and final stage from the databases that followed
(the global-routing stage read the script of commit d289a39, and the
ECO stage that of commit 5782527; the later changes to the shared
scripts touch only the top's branches). The one difference from run r16
in its scripts is the tie repair of placement, which left one unconnected
tie cell out. Its figures came out near those of run r16:

=====================================  ==================  ==================
Item                                   Run r16             Run r20
=====================================  ==================  ==================
Global routing: setup, hold            +33.8 ps, +2.25 ps  +33.81 ps, +2.25 ps
Detailed routing: passes, run time     9, 2 h 35 min       10, 2 h 53 min
Violations after each pass             7,311 1,922 ...     7,395 1,911 1,610
                                                           195 81 21 16 13 13 0
ECO: cells swapped to SLVT             35                  55
Sign-off: output setup at SS           +11.5 ps            +18.4 ps
Sign-off: hold at FF                   +5.1 ps             +3.7 ps
Sign-off: IR drop VDD_MIP, VSS         0.27%, 0.30%        0.27%, 0.30%
Sign-off: clock slew at TT             42.4 ps             42.7 ps
Sign-off: verdict                      SIGNOFF PASS, 27    SIGNOFF PASS, 27
=====================================  ==================  ==================

The sign-off command ran with --record (about 10 minutes); runs/signoff.csv
holds its figures. Setup and hold figures that involve a weight macro
rest on its typical-only model and are estimates. The layout picture
is kiln_mip_final_r20.png.

By content stamps the Makefile now holds every kiln_mip database from
its floorplan on as out of date, because grt.tcl, floorplan.tcl and
hold_chains.tcl, which both levels read, changed in the top's branches
after kiln_mip passed those stages; its views and GDS were made with make's
-o on its final database, and make signoff would route kiln_mip again.

5 No access to kiln_mip's pins, and the top again at 148.08 um
=============================================================

The top's detailed routing, started from the database of section 3 with
ROUTE_END_ITER=1, stopped in pin access after four minutes with
DRT-0073, no access point for u_mip/bd_data[0]. kiln_mip's 896 signal
pins on its north edge are on M5, on its own M5 tracks (0.048 um pitch
from an offset of 0.012 um); at x = 108 um they fell on the top's M5
tracks, at x = 148.000 um 0.016 um off them. The floorplan now puts
kiln_mip at x = 148.080 um, a multiple of 0.24 um, which keeps its M5 pins
on the top's M5 tracks and its M8 straps on the M8 and M9 pitch; the M9
straps over kiln_mip stand at x = 7 + 20k um either way, so the bump
feed points did not change (commit 923478a). The floorplan check now
tests every macro signal pin against the tracks of its layer: on a copy
of the floorplan with kiln_mip at 148.000 um it failed with 896 of 903
pins off, and it passes on the new floorplan and on kiln_mip's weight
macros (commit fd5bd81).

The top was built again from its floorplan at commit 923478a:

=====================================  ==================  ==================
Item                                   kiln_mip at 148.000  kiln_mip at 148.080
=====================================  ==================  ==================
Placement: setup, TNS                  +3.72 ps, 0         +3.23 ps, 0
Placement: utilization                 54%, 31,457 um2     54%, 31,463 um2
Relief box: cells after repair         18.6%               18.3%
Clock tree: balancing target           390.2 ps            393.5 ps
Clock tree: ungated leaves delayed     1,030               1,024
Clock tree: mean clk register arrival  386.0 ps            388.2 ps
Clock tree: hold buffers               9,894               9,807
Clock tree: setup, hold after repair   +1.32, -234.30 ps   +1.28, -233.71 ps
=====================================  ==================  ==================

The hold figure after the tree is that of the register port's scan paths
on reg_clk, as in section 2.

Global routing at 148.080 um (commit 923478a, 8 threads) routed with no
overflow in 3 min 57 s, 21.89% of the tracks used, 1,011,421 um of wire.
Setup read -30.18 ps before repair. The move took 37 crossing pins off
their hold chains after the first hold repair (979 buffers), and the
second hold repair put 143 more in. The stage ended at 58% utilization
(33,434 um2) with setup -5.06 ps and TNS -0.018 ns at SS on nine clk
paths from u_array's queue_read registers into u_sched's drain_beat
registers (23 cells, most of them RVT, 397.7 ps launch and 326.5 ps
capture clock arrival), and hold +9.71 ps at FF. These are left to the
ECO stage's SLVT swaps on the routed database.

6 Detailed routing, first pass
==============================

The route stage ran from that database with ROUTE_END_ITER=0 and
fourteen threads, so that it would end inside the session: one pass,
after which it wrote route.odb with its violations. Pin access found a
point on every kiln_mip pin. The pass took 50 min 16 s with a peak of
41.8 GB; the log counts 37,754 violations after it, against 50,535 after
the same pass in runs r12, r17 and r18. The router's report, written
before its last count, holds 32,458; flow/scripts/drc_summary.py counts
it by type, layer and square (excerpt r20_route_drc.txt)::

   layers: M2 20,977  M3 7,694  M4 2,068  M5 566 ...
   10 um squares: (30, 0) 490  (90, 60) 333  (100, 60) 231  (110, 40) 223

No square holds more than 1.6% of them, and the relief box at kiln_mip's
northwest corner (x = 136 to 162 um) is not among the worst eight. In
run r18 the two squares of the old window held 34% after two passes.
Whether later passes converge has not been seen: the routed database is
in the build folder of this machine only, and the next run either
resumes from it (ROUTE_RESUME=1) or routes from global routing to the
end (about an hour a pass).

7 Not done
==========

* Later routing passes, the ECO (setup -5.06 ps at global routing), the
  final stage, GDS, the top's sign-off run and the project's own checks
  on final databases.
* The top's clock insertion, 388.2 ps against 350 ps, is unchanged.
* kiln_mip's databases are stale by stamp (section 4).
