==================================================
r18  Top detailed routing: two passes, and the pinch
==================================================

The top's global-route database of run r17 was routed in detail again, on
kiln_mip's early views, by the route stage's command line
(flow/scripts/route.tcl, commit aca12e7) with ROUTE_END_ITER=1 and fourteen
threads, on the machine of run r17 with nothing else running. No
database came out of it: see section 2.

1 Passes
========

The first pass counted the same as in runs r12 and r17 at every report
(12,493 at 30%, 50,535 at the end), so the counts do not follow the
thread count (four and eleven threads in run r12, eleven in run r17,
fourteen here). Figures from the stage's log::

   pin access                       6 min 45 s
   pass 0   50,535 violations       55 min 19 s, peak 42.2 GB
   pass 1   14,564 violations       1 h 16 min, peak 47.8 GB

Run r12 counted 50,612 and 15,147 after the same passes. The router's
-droute_end_iter 1 ran two passes, numbers 0 and 1, not one.

A run of the same stage at eleven threads, started at the beginning of
this session, was stopped in its second pass after 2 h 6 min, when the
pace showed that routing to the end would not fit the session; it kept
nothing, which is why the stage now has ROUTE_END_ITER.

2 The lost database
===================

The stage ended with an error after the second pass and its antenna
check, before write_db: the script's header comment had been edited while
the run was going, and OpenROAD read the rest of the script from the
changed file at a shifted offset: the error, 'invalid command name
"antennas"' on line 44, names a word of the new comment line 'while
antennas remain; a run that ...', read as a command. Only the router's violation report (route_drc.rpt) was
kept. The stage was started again unchanged at commit c8db9fa, and
stopped at 30% of its first pass when the session landed, since it could
not end before then and no run outlives a session. A script that a run
reads is not to be edited until the run ends.

3 Where the violations lie
==========================

flow/scripts/drc_summary.py counts the report by type, layer and 10 um
square (the excerpt is r18_route_drc.txt)::

   violations: 14564
   layers: M2 5441  M3 4623  M4 2243  M5 782  M6 419 ...
   10 um squares: (100, 70) 2510  (100, 80) 2419  (90, 70) 635  (30, 0) 465

The two squares at x = 100 to 110 um, y = 70 to 90 um hold 4,929 of the
14,564 (34%), and a count of the box x = 95 to 115 um, y = 68 to 92 um
puts nearly all its violations in a strip x = 101 to 109 um,
y = 70 to 87 um, on nets of kiln_refgen (6,906 of the box's net
references), top-level nets (2,635) and kiln_refgen's clock nets. The
partial blockage of run r17, which thinned the cells there to 17.6%, did
not cure the corner: run r12 had 6,744 of its 7,145 violations in the
same place after its sixth pass.

The floorplan database gives the cause. Source macro 3 stands at
x = 86.16 to 102.88 um, y = 86.35 to 170.35 um, and kiln_mip at
x = 108.0 to 232.96 um, y = 0 to 72.63 um. A route from the southwest
part of the die (west of kiln_mip and south of the source macros, where
kiln_refgen, the neighbour macros and the clock root lie) to the east or
northeast passes between macro 3's southeast corner (102.88, 86.35) and
kiln_mip's northwest corner (108.0, 72.63), a window 5.1 um wide and
13.7 um tall, which the strip fills, unless it goes north through the
12 um channels between the source macros, where their pins lie, or the
12 um west of macro 0. Cell density there
does not change that demand; the next floorplan has to widen the window
(source macro 3 moved away from the corner, since it already stands at
the north edge, or kiln_mip moved east), judged at
global routing with the kit's reserves on M3 to M7. That has not been
tried.

4 Not done
==========

No route.odb, final database, GDS or sign-off run of the top came out of
this run, and the ECO, the own checks on final files and the layout
picture after routing wait for them.
