=============================================
r39  Full rebuild and sign-off of both levels
=============================================

Run r39 built both levels from an empty build folder in a checkout of
commit b355241, with every fix of run r38 in the scripts (kiln_mip's
nets of more than 64 loads split, the top's further SRAM hold margin,
synchronizer second stages found by connection, the top's views without
the input driving cell, the buffers before the clamps removed at global
routing, kiln_mip's output nets marked dont-touch before the top's
global placement, and the ECO stage's slew swaps). kiln_mip's detailed
routing took seven threads, pinned in the Makefile, and every other
stage the Makefile's own count. The commands, from the checkout's root
(/var/cache/kiln-rmd/chain_r39.sh, not committed), were::

   make build/kiln_mip/final/kiln_mip.gds build/kiln_mip/views/done build/kiln_mip/final.png
   signoff run signoff/kiln_mip.toml -j 2 --record --out build/signoff/kiln_mip
   make build/kiln_rmd/synth/kiln_rmd.v
   make -o build/kiln_mip/cts.odb build/kiln_rmd/eco.odb build/kiln_rmd/place.png
   make -o build/kiln_mip/cts.odb -o build/kiln_mip/grt.odb -o build/kiln_mip/route.odb \
        -o build/kiln_mip/eco.odb build/kiln_rmd/final/kiln_rmd.gds build/kiln_rmd/views/done
   make final-checks CHECK_WORK=build/checks
   signoff run signoff/kiln_rmd.toml -j 11 --record --out build/signoff/kiln_rmd

The -o options only keep the second and third make from building
kiln_mip's stages while the first make was building them; nothing was
stale. From the empty folder to the top's GDS and views took 1 h 45
min (19:36 to 21:21 UTC); kiln_mip to GDS took 55 min.

1 Figures
=========

Setup is at SS and hold at FF, on typical-only SRAM views, so they are
estimates. Stage figures are the flow's own (both corners loaded).
kiln_mip repeated run r38 figure for figure at every stage.

==========  ==============  =========  =========  ===========================================
Level       Stage           WNS (ps)   Hold (ps)  Notes
==========  ==============  =========  =========  ===========================================
kiln_mip    placement       +26.67     n/a        6 nets split behind 32 buffers, 77%
kiln_mip    clock tree      +15.12     +10.00     1,639 hold buffers
kiln_mip    global route    +38.14     +7.77      166 hold buffers, 80%
kiln_mip    detailed route  n/a        n/a        0 violations, 48 min at 7 threads, 9.27 GB peak
kiln_mip    ECO, final      +16.54     +6.44      no swap needed; 80%
kiln_mip    sign-off        +13.17     +7.79      SIGNOFF PASS
kiln_rmd    synthesis       n/a        n/a        108,358 cells, 3 min
kiln_rmd    placement       +12.96     n/a        18 nets split behind 71 buffers, 55%, 20 min
kiln_rmd    clock tree      -8.69      +9.95      10,159 hold buffers
kiln_rmd    global route    +10.46     +10.00     0 overflow, 887 hold buffers, 58%; no buffer before a clamp
kiln_rmd    detailed route  n/a        n/a        0 violations, 41 min 27 s at 14 threads, 43.2 GB peak
kiln_rmd    ECO, final      +29.52     +2.18      39 SLVT swaps for setup (-12.94 before), none for slew
kiln_rmd    sign-off        +29.52     +2.18      section 2
==========  ==============  =========  =========  ===========================================

The detailed router's peak is its own figure (DRT-0267); the make that
ran the stage peaked at 44.3 GB of resident memory (/usr/bin/time).

2 Sign-off
==========

kiln_mip::

   SIGNOFF PASS kiln_mip: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are those of run r38: setup +13.2 ps at SS, hold +7.8 ps
at FF, worst slew 0.304 ns, clock pin slew 46.2 ps at TT, static drop
0.236% (1.65 mV) at its worst rail, 24.9 mW at TT on the workload. The
lock check is not applicable in this run (it found no lock to compare),
because the checkout stood in a worktree without the specification's
lock beside it. kiln_mip's sign-off ran again from the main checkout at
commit 4170053, on the same build folder, with --record and six jobs,
and compared the lock::

   SIGNOFF PASS kiln_mip: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

with every figure as before. The top's second run (section 4) also ran
from the main checkout.

The top's first run ended::

   FAIL  rtl          5 of 6 items passed, 1576 s
         fail registers: 17 of 20765 registers' next states differ from the RTL:
           u_refgen.even_done, u_refgen.even_group[1], u_refgen.even_group[2], u_refgen.even_group[3],
           u_refgen.odd_done and 12 more
         note: 2 registers of the RTL have no partner: u_refgen.odd_group[0], u_refgen.dc_sum[16]
   OPEN  goals        14 of 15 items passed
   SIGNOFF FAIL kiln_rmd (not signed off): 26 passed; failed: rtl; open: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

Every other check passed, among them slack (54 of 54: setup +29.5 ps at
SS, hold +2.2 ps at FF, in every mode), electrical (worst slew 0.308 ns
at SS against 0.32), clocks (clock pin slew 54.8 ps at TT, port skew
25 to 31 ps against 50), ir, drc, lvs, gatesim, mutants and levels.

The rtl check had not run to its end on this RTL before: run r33's RTL
passed it, and run r38's top sign-off was stopped before it ended.
Synthesis removes two registers of the reference generator that the
RTL of the one-mode rate change (run r35) brought in, and the 17
registers that differ all take their next state through them:

- odd_group[0] is loaded with top_first | 1 and steps by 2, so it is 1
  from its first load on, and the load comes in the idle state, before
  the gather state reads it. The synthesized netlist has odd_group[1]
  to [3] and no odd_group[0].
- dc_sum[16] feeds only its own sum and dc_result, which keeps ten bits
  of the sum shifted right by three to six, so the bit lands at bit 10
  or above and is cut. At most 64 samples of 1,023 sum to 65,472,
  below 2^16, so it also stays 0.

Neither is a difference of function. The check's own note gives the
two ways: keep the names, or list the registers as retimed. The names
cannot be kept for registers that synthesis removes, so
signoff/kiln_rmd.toml lists both under [[retimed]] (commit ba5a2e2),
and what they feed then rests on the check's random runs. The second
run is recorded in section 4.

3 Own checks
============

On the final files of this run (make final-checks at commit b355241,
beside the top's first sign-off run)::

   SCAN SHIFT PASS
   RESET XCHECK PASS
   XPROP PASS / XPROP CHECK PASS
   POWER CYCLE PASS
   CLAMP CHECK PASS
   flat_timing PASS      (6 sessions; worst setup +29.5 ps at SS, hold +2.2 ps at FF)
   clock_skew FAIL       SS: insertion 378.1 ps, skew 88.0 ps; FF: 285.9 ps, 83.2 ps
   cell_share            SLVT 14.8% of logic cells over both levels, PASS;
                         the top's placed utilization 55.36% against 53.0 to 55.0%, FAIL

The clamp check passes for the first time since run r22: no buffer
stands between a kiln_mip output and its clamp, since placement marks
those nets before global placement, and global routing found none to
remove. Flat timing passes in every mode and corner for the first
time: the SRAM hold end of run r33 (-0.1 ps) has its further margin.

The skew script's stage lines at SS (late arrivals, ps)::

   stage                          pins      min     mean      max
   root input (trunk end)            1     98.5     98.5     98.5
   distribution inputs              84    151.6    223.9    249.5
   tap inputs                       72    249.3    272.3    289.7
   leaf buffer inputs             1487    271.4    302.3    343.7
   kiln_mip pin (branch end)         1    192.4    192.4    192.4
   kiln_rmd sinks                20387    306.3    331.6    376.1
   kiln_mip sinks                 3106    315.3    342.0    378.1

The latest sink is kiln_mip's, and the top's own reach 376.1 ps, 44.5
ps past their mean. kiln_mip's mean lies 10 ps after the top's, where
its branch aims 25 ps before it: the tree stage's estimate put the pin
17 ps late, and the routed branch is later still. Run r40 reads the
top's tail at the tree stage.

4 Second sign-off of the top
============================

With the retimed entry (commit ba5a2e2), the top's sign-off ran again
from the main checkout on the same build folder, with --record, in 29
min 51 s at 11 jobs::

   PASS  rtl          7 of 7 items passed, 1775 s
         note: not a full proof: 93 of 63151 compare points rest on 20000 random cycles
   OPEN  goals        14 of 15 items passed
         fail bench_cycles_per_mode_one_phase: 37.25 (at most 32) [open: ...]
   SIGNOFF OPEN kiln_rmd (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

Every check passes but the goal of the one-mode phase rate, which is on
the pending list (a functional miss of the RTL, stated in the
specification, section 4.2). The top is therefore not signed off.

=====================================  ==========================================
Figure (sign-off, run r39)             Value
=====================================  ==========================================
Setup, worst mode, SS                  +29.5 ps (func and func_mip_off), shift +99.8 ps
Hold, worst mode, FF                   +2.2 ps; +9.1 ps at SS
Worst slew, SS                         0.308 ns (at most 0.32)
Clock pin slew, TT                     54.8 ps (at most 60)
Port skew, clk                         25.0 ps SS, 31.4 ps FF (at most 50)
Clock arrival at the registers, SS     323.9 ps mean (sign-off's clocks check)
Static drop at the peak window         VDD 1.54% (10.8 mV), VSS 1.71% (12.0 mV), VDD_MIP 0.69% (4.9 mV)
Power, workload at TT                  96.8 mW; macros 56.8 mW, kiln_mip counted with the 24.9 mW of its own run
Cells                                  108,358 at synthesis, 120,034 placed
Wire                                   855,364 um
=====================================  ==========================================

The power and drop figures rest on the SRAMs' typical-only views and the
macro powers of the configuration, so they are estimates.
