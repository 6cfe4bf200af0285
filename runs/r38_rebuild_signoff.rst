============================================
r38  Full rebuild of the rate-change RTL
============================================

Run r38 built both levels from an empty build folder in a checkout of
commit 1276fcc, the first layout of the RTL with the one-mode rate
change (design review R28 to R33), with four fixes that run r33 called
for:

- kiln_mip's data nets of more than 64 loads are split at placement as
  the top's are (fanout_limit, flow/scripts/settings.tcl);
- the top's SRAM inputs are hold-repaired with 10 ps more margin than
  the registers (set_macro_hold_margin, at the clock tree, global
  routing and ECO stages);
- a synchronizer's second stage is found by connection when the chains
  are stitched (CI's floorplan check had failed on chain 16);
- the top's Liberty views are written without the input driving cell.

Three changes followed during the run, each from a figure of the run
itself, and the run is of their commits:

- cb5fe8d: the further SRAM hold margin at the top only. At kiln_mip it
  put three HB4 delay cells on wt_waddr[6] to a weight macro's ce_in and
  left its clock tree stage at -22.26 ps of setup; kiln_mip was started
  again from its floorplan (stage figure then +15.12 ps).
- 9bc947a: global routing removes any buffer between a kiln_mip output
  and its clamp. The clamp check had failed on run r33's final files,
  because the top's timing-driven global placement put a BUFx2 on each
  of kiln_mip's scan outputs (u_scan_clamp/place9093 and place9094 in
  r33, place9250 and place9251 here) before placement marked those nets
  dont-touch. The top's global routing, then running, was stopped and
  started again with the step (log: "grt: 2 buffers removed from
  kiln_mip's outputs"). kiln_mip's global routing had already run on
  cb5fe8d's copy of the stage, for which the step does nothing at
  kiln_mip, so it was not made again (make -o). Placement marks the
  nets before global placement from commit e0904b9 on, which no run
  has placed yet.
- ac2b34d: the ECO stage swaps the driver of each net over the slew
  limit to its SLVT twin. The top's first sign-off run failed
  electrical on two pins of one net at SS (section 2); the ECO stage ran
  again on the routed database, and final, GDS and views after it.

Sign-off ran at commits dbf0d1a (kiln_mip) and 583682f (the top), which
differ from the flow's commits only in signoff/pending.

1 Figures
=========

Setup is at SS and hold at FF, on typical-only SRAM views, so they are
estimates. Stage figures are the flow's own (both corners loaded).

==========  ==============  =========  =========  ===========================================
Level       Stage           WNS (ps)   Hold (ps)  Notes
==========  ==============  =========  =========  ===========================================
kiln_mip    placement       +26.67     n/a        6 nets split behind 32 buffers, 77%
kiln_mip    clock tree      +15.12     +10.00     1,639 hold buffers
kiln_mip    global route    +38.14     +7.77      166 hold buffers
kiln_mip    detailed route  n/a        n/a        0 violations, 2 h 5 min at 7 threads, 9.3 GB peak
kiln_mip    ECO, final      +16.54     +6.44      no swap needed; 80%
kiln_mip    sign-off        +13.17     +7.79      SIGNOFF PASS (second run, section 2)
kiln_rmd    synthesis       n/a        n/a        108,365 cells
kiln_rmd    placement       +5.09      n/a        17 nets split behind 67 buffers, 55%
kiln_rmd    clock tree      -2.70      +8.70      10,457 hold buffers
kiln_rmd    global route    +2.82      +10.01     0 overflow, 985 hold buffers, 58%
kiln_rmd    detailed route  n/a        n/a        0 violations, 2 h 8 min at 14 threads, 43.6 GB peak
kiln_rmd    ECO, final      +16.69     +1.87      74 SLVT swaps for setup (-16.29 before), 1 for slew
==========  ==============  =========  =========  ===========================================

kiln_mip's routed sign-off figures, from its report: setup +13.2 ps at
SS (wt_wdata[119] to a weight macro's wd_in), output setup +25.8 ps,
hold +7.8 ps at FF; worst slew 0.304 ns against 0.32; clock pin slew
46.2 ps at TT; static drop 0.218% on VDD_MIP and 0.236% on VSS against
its share of 0.4%; 24.9 mW at TT on the workload. kiln_mip's mean
insertion from its clock pin is 151.7 ps at SS (its final views).

2 Sign-off
==========

kiln_mip's first run failed only because its pending rows for slack
and electrical still stood, both checks passing, and because
runs/signoff.csv held run r33's figures (the record check). With the
rows removed, the second run, with --record, ended::

   SIGNOFF PASS kiln_mip: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The top's first run (stopped after 31 minutes for the second) read::

   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 2 pins over; worst u_refgen/load_slew22231/A 0.3522 ns (at most 0.32), u_refgen/_26407_/Y 0.3522 ns
   FAIL  slack        54 of 55 items passed
         fail pending/*: nothing fails under the pending row kiln_rmd:slack: remove the row

and passed placement, size, design, structure, equiv, bench, coverage,
grid, crossings, parasitics, corners, macros, lvs, power and gatesim.
The slew miss is one INVx1 (RVT) driving bd_data[46] over a long wire
to one buffer. Its SLVT twin, which has the same outline and pins,
gives 247 ps in a session on the final files (352.18 ps before, equal
to sign-off's), so the ECO stage swaps such drivers (commit ac2b34d),
and the routing stands.

The top's second run did not take place (section 4).

3 Own checks
============

On the final files
before the slew swap, which differ from the final ones in that one
cell's threshold flavor, scan shift, the reset check and the isolated
four-state run passed before the run was stopped.

4 End of the run
================

The run's machine was replaced while the top's views were being
written after the ECO stage's slew swap, before the top's second
sign-off run and the own checks on the final files had started. The
build folder was lost with it, so the top has no sign-off verdict from
this run, and the own checks ran only on the files before the swap
(section 3). kiln_mip's verdict (section 2) stands for its database of
this run, which is lost too.

Run r39 builds both levels again from an empty build folder at commit
b355241, which differs from this run's flow in placement marking
kiln_mip's output nets dont-touch before global placement (e0904b9)
and in the thread count of kiln_mip's detailed routing, pinned at
seven in the Makefile as this run had it on the command line.
