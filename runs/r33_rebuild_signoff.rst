============================================
r33  Full rebuild and sign-off of both levels
============================================

Run r33 built both levels from an empty build folder at commit d321171,
with every fix of runs r24 to r31 in the scripts (names kept by
synthesis, the fanout split, the placement wire resistance, the top's
designed tree with double spacing only, kiln_mip's tried taps). The
final stage of commit b99e5c6, which names nets apart from instances,
made both levels' final files. Sign-off ran on them at b99e5c6, kiln_mip
at 3 cores and the top at 11. The project's own checks ran on these
files afterwards, from commits 1276fcc and 6643eb9 (section 4).

1 Figures
=========

The stages' own figures and sign-off's are below. Setup is at SS and
hold at FF, on typical-only SRAM views, so they are estimates.

==========  ==============  =========  =========  ===========================================
Level       Stage           WNS (ps)   Hold (ps)  Notes
==========  ==============  =========  =========  ===========================================
kiln_mip    global route    +35.41     +7.77      as run r31
kiln_mip    ECO             -82.90     +1.89      before its 123 SLVT swaps
kiln_mip    final           -19.79     +1.89      wt_rdata outputs
kiln_mip    sign-off        -13.97     +3.84      SIGNOFF FAIL: slack, electrical
kiln_rmd    placement       +5.23      n/a        30 nets split behind 118 buffers, 55%
kiln_rmd    clock tree      -18.02     +9.95      10,489 hold buffers
kiln_rmd    global route    +4.13      +10.00     0 overflow, 1,016 hold buffers, 58%
kiln_rmd    detailed route  n/a        n/a        0 violations after 2 h 29 min, 44.3 GB peak
kiln_rmd    ECO, final      +27.47     -0.09      58%
kiln_rmd    sign-off        +27.47     -0.09      SIGNOFF FAIL: rtl, slack, clocks, electrical, levels
==========  ==============  =========  =========  ===========================================

2 The top
=========

The top's sign-off passed every check that failed in run r22 except
hold. The rtl check passed (names kept by synthesis), no pin broke the
slew limit (the fanout split), and no clock pin broke 60 ps at TT (the
designed tree). Those three checks fail only because their pending
rows now have nothing under them. One endpoint misses hold in every
mode at FF::

   fail hold/func/FF: -8.8e-05 ns (at least 0),
     u_srcmem/macro_ce[1]$_SDFF_PN0_/QN to u_srcmem/g_macro[1].u_sram.u_macro/ce_in

The levels check failed because kiln_mip's own run failed, and the goal
of one-mode lists stayed open at 41.062 (this RTL is before the change
of design review R28). Detailed routing peaked at 44.3 GB of resident
memory (/usr/bin/time), beside kiln_mip's routing of 6.3 GB, and took
2 h 29 min on a loaded machine.

3 kiln_mip
==========

The weight read outputs lost 55 ps between global and detailed routing.
The worst path runs from weights/read_select[1] through one BUFx10 with
141 loads (weights/place273, 72 ps of slew) to an AO222x2 that drives
22.9 fF of routed wire to its output buffer (272 ps). The same BUFx10
gives 83 to 91 pins over the slew limit of 0.32 ns (worst 0.408 ns at
weights/_338_/C2 at FF). The fanout split of the top's placement was
never applied to kiln_mip, whose placement keeps that net whole. The
next build should split kiln_mip's nets of more than 64 loads as the
top's are.

A rerouting ECO of kiln_mip (ECO_REROUTE=1) was started on this
database and stopped unfinished at the end of the session, so kiln_mip
has no repaired figure.

4 Own checks
============

Every own check ran on these files after sign-off (make final-checks
at commit 1276fcc, clock_skew again at 6643eb9 for its stage lines)::

   SCAN SHIFT PASS
   RESET XCHECK PASS
   XPROP PASS / XPROP CHECK PASS
   POWER CYCLE PASS
   FAIL  net mip_scan_out[0] of u_mip/scan_out[0] reaches u_scan_clamp/place9094/A (BUFx2_ASAP7_75t_L), not a clamp
   FAIL  net mip_scan_out[1] of u_mip/scan_out[1] reaches u_scan_clamp/place9093/A (BUFx2_ASAP7_75t_SL), not a clamp
   CLAMP CHECK FAIL
   flat_timing mode=func corner=FF setup_wns_ps=219.5 hold_wns_ps=-0.1 hold_violations=1 result=FAIL
   flat_timing mode=func_mip_off corner=FF hold_wns_ps=-0.1 hold_violations=1 result=FAIL
   flat_timing mode=shift corner=FF setup_wns_ps=585.4 hold_wns_ps=-0.1 hold_violations=1 result=FAIL
   flat_timing mode=func corner=SS setup_wns_ps=27.5 hold_wns_ps=6.9 result=PASS   (and func_mip_off, shift at SS)
   clock_skew mode=func corner=SS sinks=23316 insertion_ps=377.7 skew_ps=80.4 result=FAIL
   clock_skew mode=func corner=FF sinks=23316 insertion_ps=276.3 skew_ps=62.2 result=PASS
   cell_share level=both logic_share_pct=15.590 result=PASS
   utilization level=kiln_rmd database=place utilization_pct=55.13 range=53.0..55.0 result=FAIL

Flat timing now misses only the one hold end that sign-off reports
(the ce_in of source macro 1, -0.1 ps at FF in each mode); the 84 to 85
shift-mode hold misses on src_data and src_type of runs r22 and r23 are
gone with the input margin of hold repair. The clamp check fails
because the top's timing-driven global placement put a BUFx2 on each of
kiln_mip's scan outputs ahead of its clamp (a buffer there sees a
floating input while VDD_MIP is off): placement marked kiln_mip's output
nets dont-touch only after global placement. Global routing removes
such buffers from commit 9bc947a on, and placement marks the nets
before global placement from e0904b9 on.

Insertion and skew at SS were 411.6 ps and 126.1 ps on run r22's
files. The tree's stages on these files, late arrival at SS without
derates (mean at the stage's inputs): root 97.3 ps, distribution nodes
231.1 (155.8 to 258.3), taps 282.1, leaf buffers 311.2, the top's
sinks 340.6 (latest 377.7), kiln_mip's clock pin 193.9 and its sinks
343.4 (latest 370.4). The trunk and distribution take 282 ps to the
taps against a budget of 200; the stages below the taps meet theirs
(implementation plan, section 5).
