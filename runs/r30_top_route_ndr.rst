==================================================
r30  Full build after the rate change, cut off
==================================================

Run r30 took the RTL with the rate change of design review R15 and the
names kept by synthesis (commit 447cca3) through both levels, with the
fixed outline, the fanout split, the placement wire resistance of run
r27 and the top's designed clock tree. kiln_mip was routed with its
earlier tree (before run r31). The top reached detailed routing twice
and was then lost with its machine, so no final files and no sign-off
came from this run. It decided one thing: the non-default rule of the
top's trunk and distribution nets.

1 Figures
=========

The stages' own figures are below. Setup is at SS and hold at FF, both
on typical-only SRAM views, so they are estimates.

==========  ==============  =========  =========  ===========================================
Level       Stage           WNS (ps)   Hold (ps)  Notes
==========  ==============  =========  =========  ===========================================
both        synthesis       n/a        n/a        107,923 cells top, 12,449 kiln_mip
kiln_mip    final           -4.33      +6.28      routed clean, 81%, tree before run r31
kiln_rmd    floorplan       n/a        n/a        54.4% of the fixed outline
kiln_rmd    placement       -0.36      n/a        20 nets split behind 77 buffers, 55%
kiln_rmd    clock tree      -24.99     +5.99      10,163 hold buffers, see below
kiln_rmd    global route    +1.44      +10.00     0 overflow, 1,030 hold buffers, 58%
kiln_rmd    detailed route  n/a        n/a        184 violations after 17 passes, stopped
==========  ==============  =========  =========  ===========================================

At the clock tree the tap level spread 171 ps before its balancing and
148 ps after it (run r25 did better), and gated registers arrived at
396 to 536 ps on the estimate. Global routing brought setup back to
+1.44 ps.

2 Detailed routing with double width
====================================

The trunk and distribution nets carried a rule of double width and
double spacing. The router's first pass took 12 min 52 s at 14 threads
and peaked at 40.9 GB (44.2 GB in the second pass). Violations fell from
37,124 to 184 in 17 passes and then stayed. Of the 184, 168 were Rect
Only violations on M4 and M5, all on the trunk and distribution nets
(flow/scripts/drc_summary.py on the router's report of pass 15)::

   Rect Only   M4   97
   Rect Only   M5   71

A double-width wire on M4 and M5 is wider than the layers' single
rectangle rule allows at a bend, which the router cannot repair by
moving the wire. The rule was changed to double spacing only (commit
292d874), the global-route database was given the new rule by script,
and detailed routing started again. The machine was replaced before
that route ended.

3 Unchecked
===========

No final files of the top were written, so no sign-off or own check ran
on this run. kiln_mip's final files are of its tree before run r31.
