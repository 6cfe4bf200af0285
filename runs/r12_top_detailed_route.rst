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
