=====================================
r12  Top detailed routing and the ECO
=====================================

The top's global-route database of run r09 was routed in detail with
flow/scripts/route.tcl and the Makefile's command line, on kiln_mip's early
views, as run r09 had begun to.

1 Memory and threads
====================

At four threads the first pass grew as in run r09 and then levelled off,
as kiln_mip's does after its first 30%::

   Completing 10% with 0 violations.      elapsed 00:03:26, 11.6 GB
   Completing 30% with 12351 violations.  elapsed 00:11:30, 29.4 GB
   Completing 50% with 12351 violations.  elapsed 00:27:58, 31.7 GB
   Completing 80% with 31966 violations.  elapsed 01:00:33, 36.7 GB

That run was stopped at 80% and started again at eleven threads, which
took the same memory and 2.2 times less time::

   Completing 30% with 12351 violations.  elapsed 00:05:14, 30.3 GB
   Completing 80% with 31966 violations.  elapsed 00:25:25, 38.5 GB
   Number of violations = 50612.          elapsed 00:37:21, peak 41.2 GB
   Number of violations = 15147.          (second pass, 00:50:34)

Run r09's out-of-memory stop at eight threads came at 35 GB of the
machine's 47 GB, so other work held the rest. With kiln_mip's routing beside the top's, the machine
(47 GB) was given a 24 GB swap file, of which up to 8 GB was used. The
Makefile now gives the top's detailed routing eleven threads.

2 The ECO stage on kiln_mip
===========================

The ECO stage was tried on kiln_mip's routed database of run r10. As it
stood, its in-session extraction timed the slow corner 150 ps better than
sign-off (+129 ps against -35 ps) and dropped the router's patches, so its
detailed routing counted 330,471 violations at 30% of the first pass and
was stopped. With the SPEF written by a session of its own
(flow/scripts/extract.tcl) and read for each corner, setup read -31.9 ps
and hold +5.8 ps, repair sized 13 cells (-24.3 ps left, since the
resizer cannot buffer without parasitics for the new nets), added 112
buffers for slews and 126 hold buffers, and the incremental global route
passed with congestion allowed. Its detailed routing counted 3,841
violations after the first pass; it was stopped in the second pass to free
memory for the top, and has not yet finished on any database. The routing
after the ECO ran its first pass over the whole block, so at the top it
would likely cost about as much as the first routing (an estimate from
kiln_mip's).

3 Crossings off the hold chains
===============================

The top's seven setup misses at global routing (run r09, worst -18.6 ps)
are reg_clk-to-clk crossings from the register port's request registers
(u_regs/request_wdata, request_addr, request_we) to their clk copies.
Each passes seven HB4xp67 hold cells (about 830 ps at SS) on a net that
also feeds other loads, although the crossing has no hold check (a 1 ns
bound). flow/scripts/hold_chains.tcl moves each such crossing's first pin
after the chain onto the net ahead of it. Tried on the top's global-route
database in a session of its own (global-route parasitics), it moved the
seven pins, and the worst setup slack went from -18.57 ps to -3.57 ps (an
output path, scan_out[12], clk to clk); the two worst crossings then read
+839 and +834 ps against their bound, hold at FF into the same registers
+43.9 and +58.4 ps, and a second call found nothing more to move. The
global-route stage now calls it ahead of hold repair, and the ECO stage
ahead of its repair; neither has run with it yet.

4 Where the routing stalls
==========================

At eleven threads the passes counted 50,612, 15,147, 13,399, 7,544, 7,225
and 7,145 violations, each of the later passes taking about an hour, most
of it on one thread. The router's report after the fifth pass
(route_drc.rpt-5.rpt, read by a short Python count) places 6,744 of the
7,145 in one box of 15 x 19 um, x = 100.0 to 114.8 um and y = 70.5 to
89.6 um, just above kiln_mip's northwest corner (108, 72.6), and nearly all
of them on nets of u_refgen (kiln_refgen) and its clock nets::

   types:  Lef58EolKeepOut 2,754  Short 2,186  Metal Spacing 969
           Lef58SpacingEndOfLine 610  Lef58CutSpacingTable 442  Cut Short 175
   layers: M3 2,059  M4 1,627  M2 1,558  M5 798  M6 392  (vias 617)
   10 um squares: (100, 70) 3,738  (100, 80) 2,977  (30, 0) 354  others 76

Global routing showed no overflow there only because it was given no
reserve on M3 to M7 (run r09). The corner is where the reference region's
logic meets the band north of kiln_mip that every route between the top's
halves passes, so the next pass needs less logic or more room at that
corner (a partial placement blockage or a region reserve for global
routing), judged at global routing with the kit's reserves restored. The
routing was left running at landing; it cannot end clean in this state.
