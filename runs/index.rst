============================
kiln-rmd implementation runs
============================

1 Runs
======

Every run that decided something is listed below, newest last. Setup
figures are at SS (0.63 V, 100 C) with the constraints' 5% derates, 10% on
the typical-only SRAM views, 30 ps uncertainty and ideal clocks, except
where a row says that a tree was built. They rest on typical-only SRAM
models and are estimates. Hold, overflow and DRC are given only where the
row's stage has them. Cell counts include buffers. The pictures
are the flow's image stage (flow/scripts/image.tcl, 1600 pixels wide),
reduced with ImageMagick (convert -resize 800x -colors 64). Rows after a
clock tree are timed with the propagated tree, and the sign-off row with
sign-off's own extraction. The r08 figures of setup and TNS are sign-off's
output setup at SS, its DRC count is sign-off's after routing. The r18
DRC count is the detailed router's own, after its second pass. The r21
rows are the ECO stage's timing with its own extraction, before and after
its swaps, and the router's count. The r22 sign-off rows give sign-off's
worst setup (SS) and hold (FF) over every mode, and 0 in DRC where its drc
check passed. The r24 rows give the cell count at synthesis and sign-off's
rtl check on the scan stage's database. The r26 row is the ECO stage's
timing with its own extraction after rerouting, and the router's count.
The r31 rows give the spread of kiln_mip's late clock arrivals at SS
from the stage's database. The r35 row gives the top's cells at synthesis
without its macros. The r36 row is CI's placement of the top,
without repair, with the floorplan check's utilization. The r40 rows start from
run r39's placed database. The r44 rows give the top's cells at synthesis
and the floorplan's utilization of the fixed outline. The r37 rows
give the hand-off read-back's OpenSTA slacks (setup at SS, hold at FF)
on databases with parasitics estimated from placement. The r46 rows are
one make signoff from a clean checkout, the release run. The r47 rows
start from synthesis of the mended RTL, with kiln_mip's layout of run
r46. The r48 rows start from run r47's netlist; the
rows of commit cda081e are the tree without gate copies, and the
sign-off rows at bbf3810 judge the ECO stage's swaps alone. The r49
rows start from run r48's placed database; their hold is at FF but for
the top's sign-off row, whose worst hold is at TT. The r50 rows start
from run r49's tree stage.

=====  ==========  =========  ==============  =========  ===========  =========  ==========  ======  ================
Run    Commit      Level      Stage reached   WNS (ps)   TNS (ns)     Hold (ps)  Overflow    DRC     Area
=====  ==========  =========  ==============  =========  ===========  =========  ==========  ======  ================
r01    20d1e2d     both       synthesis       n/a        n/a          n/a        n/a         n/a     149,871 and 12,409 cells
r02    20d1e2d     kiln_mip   placement       +47.6      0            n/a        n/a         n/a     125.0 x 72.6 um, 76.7%
r03    20d1e2d     kiln_rmd   placement       -208.8     -205         n/a        n/a         n/a     364.0 x 182.0 um, 55.0%
r04    00cffcc     kiln_rmd   synthesis       n/a        n/a          n/a        n/a         n/a     103,648 cells
r05    00cffcc     kiln_rmd   placement       -202.5     -7.75        n/a        n/a         n/a     340.7 x 170.4 um, 55%
r06    b72998e     kiln_mip   clock tree      -272.0     -66.9        n/a        n/a         n/a     125.0 x 72.6 um
r06    b72998e     kiln_rmd   placement       +13.1      0            n/a        n/a         n/a     340.7 x 170.4 um, 54%
r08    6359f77     kiln_mip   sign-off        -23.5      -0.47        +6.8       0           0       125.0 x 72.6 um, 80%
r09    36b7f36     kiln_rmd   placement       +9.3       0            n/a        n/a         n/a     340.7 x 170.4 um, 54%
r09    3c3d398     kiln_rmd   global route    -18.6      -0.05        +9.5       0           n/a     340.7 x 170.4 um, 58%
r10    3c3d398     kiln_mip   sign-off        -35.0      -0.26        +4.8       0           0       125.0 x 72.6 um, 80%
r13    0489e66     kiln_mip   global route    +20.2      0            +0.55      0           n/a     125.0 x 72.6 um, 80%
r14    052dd3b     kiln_mip   sign-off        -5.2       -0.005       +4.4       0           0       125.0 x 72.6 um, 80%
r15    b6df407     kiln_mip   sign-off        -7.7       -0.016       +0.6       0           0       125.0 x 72.6 um, 80%
r16    d657bec     kiln_mip   sign-off        +11.5      0            +5.1       0           0       125.0 x 72.6 um, 80.3%
r17    56c2a09     kiln_rmd   placement       -7.5       -0.0075      n/a        n/a         n/a     340.7 x 170.4 um, 55%
r17    af32091     kiln_rmd   global route    -14.9      -0.030       +9.5       0           n/a     340.7 x 170.4 um, 58%
r18    aca12e7     kiln_rmd   detail route    n/a        n/a          n/a        n/a         14,564  two passes, no database
r19    e69185b+    kiln_rmd   placement       +6.0       0            n/a        438         n/a     kiln_mip at x = 128 um, 54%
r20    d289a39     kiln_rmd   placement       +3.72      0            n/a        n/a         n/a     kiln_mip at x = 148 um, 54%
r20    5782527     kiln_rmd   global route    +2.38      0            +10.01     0           n/a     kiln_mip at x = 148.000 um, 58%
r20    d289a39     kiln_mip   sign-off        +18.4      0            +3.7       0           0       125.0 x 72.6 um, 80.3%
r20    923478a     kiln_rmd   placement       +3.23      0            n/a        n/a         n/a     kiln_mip at x = 148.08 um, 54%
r20    923478a     kiln_rmd   global route    -5.06      -0.018       +9.71      0           n/a     340.7 x 170.4 um, 58%
r21    57506e9     kiln_rmd   detailed route  -3.64      -0.004       +2.43      n/a         0       10 passes, 2 h 58 min
r21    57506e9     kiln_rmd   ECO, final      +20.79     0            +2.43      n/a         0       62 SLVT swaps, 58%
r22    ddc1614     kiln_mip   sign-off        +18.4      0            +3.7       0           0       as r20, SIGNOFF PASS
r22    ddc1614     kiln_rmd   detailed route  -3.64      -0.004       +2.43      n/a         0       as r21, 1 h 25 min
r22    ddc1614     kiln_rmd   sign-off        +7.8       0            +2.4       n/a         0       58%, SIGNOFF FAIL
r23    3624d8e     kiln_rmd   global route    +0.32      0            +9.51      0           n/a     fanout limit 64, 2,233 slew misses
r23    3624d8e     kiln_rmd   ECO, final      +16.76     0            +3.50      n/a         0       2,240 slew misses; reverted
r24    9a5b596     kiln_rmd   scan            n/a        n/a          n/a        n/a         n/a     104,722 cells, rtl pass
r24    9a5b596     kiln_mip   scan            n/a        n/a          n/a        n/a         n/a     12,449 cells, rtl pass
r25    d385ebe+    kiln_rmd   clock tree      -20.42     -0.024       +9.95      n/a         n/a     designed tree, first try
r25    d385ebe+    kiln_rmd   global route    +1.28      0            +10.00     0           n/a     57%, 106 clock pins over 60 ps
r25    0e56296     kiln_rmd   clock tree      -5.89      -0.007       +9.95      n/a         n/a     designed tree, 119,879 cells
r25    0e56296     kiln_rmd   global route    +5.90      0            +9.99      0           n/a     57%, skew 84.4 ps at SS
r26    3c404b1     kiln_mip   ECO, reroute    +16.82     0            +4.59      n/a         0       145 nets, 5 passes; sign-off hold -0.8 ps
r27    7a6669e     kiln_rmd   placement       +13.75     0            n/a        n/a         n/a     23 nets split, 87 buffers, 55%
r27    7a6669e     kiln_rmd   global route    +5.92      0            +10.00     n/a         n/a     0 slew misses, 58%
r30    447cca3     kiln_mip   final           -4.33      n/a          +6.28      n/a         0       81%, tree before r31
r30    447cca3     kiln_rmd   clock tree      -24.99     n/a          +5.99      n/a         n/a     10,163 hold buffers
r30    447cca3     kiln_rmd   global route    +1.44      n/a          +10.00     0           n/a     58%, 1,030 hold buffers
r30    447cca3     kiln_rmd   detailed route  n/a        n/a          n/a        n/a         184     double-width rule, stopped
r31    92c502e     kiln_mip   clock tree      +5.81      0            +8.46      n/a         n/a     spread 49.4 ps at SS, before
r31    92c502e     kiln_mip   global route    -2.45      -0.002       -4.03      0           n/a     7,220 um2, 81%, before
r31    85745a0     kiln_mip   clock tree      +15.12     0            +10.00     n/a         n/a     taps tried, spread 43.6 ps at SS
r31    85745a0     kiln_mip   global route    +35.41     0            +7.77      0           n/a     7,191 um2, 80%, spread 52.8 ps
r33    d321171     kiln_mip   final           -19.79     -0.089       +1.89      n/a         0       ECO swaps 123 cells
r33    b99e5c6     kiln_mip   sign-off        -13.97     n/a          +3.84      n/a         0       SIGNOFF FAIL: slack, electrical
r33    d321171     kiln_rmd   global route    +4.13      0            +10.00     0           n/a     58%, 1,016 hold buffers
r33    d321171     kiln_rmd   detailed route  n/a        n/a          n/a        n/a         0       2 h 29 min, 44.3 GB
r33    b99e5c6     kiln_rmd   sign-off        +27.47     0            -0.09      n/a         0       58%, SIGNOFF FAIL
r35    da708ef     kiln_rmd   synthesis       n/a        n/a          n/a        n/a         n/a     108,411 cells and 6 macros
r36    c1b8657     kiln_rmd   CI placement    n/a        n/a          n/a        n/a         n/a     54.8%, no repair
r37    4976a30     kiln_mip   hand-off        +15.1      n/a          +10.0      n/a         n/a     clock-tree stand-in, read-back pass
r37    4976a30     kiln_rmd   hand-off        -60.4      n/a          +3.0       n/a         n/a     r33 global route stand-in, read-back fail
r38    dbf0d1a     kiln_mip   sign-off        +13.17     0            +7.79      n/a         0       80%, SIGNOFF PASS
r38    1276fcc+    kiln_rmd   global route    +2.82      0            +10.01     0           n/a     58%, 985 hold buffers
r38    ac2b34d     kiln_rmd   ECO, final      +16.69     0            +1.87      n/a         0       routed clean, 2 h 8 min; no sign-off verdict
r39    b355241     kiln_mip   sign-off        +13.17     0            +7.79      n/a         0       80%, SIGNOFF PASS, as r38
r39    b355241     kiln_rmd   placement       +12.96     0            n/a        n/a         n/a     18 nets split, 71 buffers, 55%
r39    b355241     kiln_rmd   global route    +10.46     0            +10.00     0           n/a     58%, 887 hold buffers
r39    b355241     kiln_rmd   detailed route  n/a        n/a          n/a        n/a         0       41 min at 14 threads, 43.2 GB
r39    ba5a2e2     kiln_rmd   sign-off        +29.52     0            +2.18      n/a         0       58%, SIGNOFF OPEN (goals)
r40    e9d63db     kiln_rmd   clock tree      -6.31      n/a          +9.88      n/a         n/a     52 gate clones; reverted
r40    e9d63db     kiln_rmd   global route    +1.93      0            +9.40      n/a         n/a     insertion 425.9, skew 112.6 ps at SS
r44    e5334a4     kiln_rmd   floorplan       n/a        n/a          n/a        n/a         n/a     third half: 116,319 cells, 57.1%
r44    8147bb2     kiln_rmd   floorplan       n/a        n/a          n/a        n/a         n/a     two slots: 114,050 cells, 56.4%
r45    bc0e6ba     kiln_rmd   placement       -1.24      0            n/a        n/a         n/a     26 nets split, 103 buffers, 57%
r45    bc0e6ba     kiln_rmd   clock tree      +0.64      n/a          -247.5     n/a         n/a     10,775 hold buffers, reg_clk scan left
r45    bc0e6ba     kiln_rmd   global route    +0.18      0            +9.30      0           n/a     1,313 hold buffers
r45    bc0e6ba     kiln_rmd   detailed route  n/a        n/a          n/a        n/a         0       46 min 37 s at 14 threads, 46.6 GB
r45    833f898     kiln_rmd   ECO, final      +21.75     0            +3.43      n/a         0       87 SLVT, 3 slew, 1 RVT swap, 60%
r45    833f898     kiln_mip   sign-off        +13.17     0            +7.79      n/a         0       80%, SIGNOFF PASS
r45    833f898     kiln_rmd   sign-off        +21.75     0            +3.43      n/a         0       SIGNOFF FAIL (clocks, levels, goals)
r45    833f898     kiln_rmd   sign-off        +21.75     0            +3.43      n/a         0       60%, SIGNOFF OPEN (clocks), second run
r46    2be120e     kiln_rmd   clock tree      +1.14      n/a          -247.5     n/a         n/a     10,461 hold buffers, slew sizing
r46    2be120e     kiln_rmd   global route    -0.19      0            +10.00     0           n/a     1,637 hold buffers
r46    2be120e     kiln_rmd   detailed route  n/a        n/a          n/a        n/a         0       38 min 58 s at 14 threads, 46.0 GB
r46    2be120e     kiln_rmd   ECO, final      +17.26     0            +2.34      n/a         0       33 SLVT, 2 slew, 3 RVT swaps, 60%
r46    2be120e     kiln_mip   sign-off        +13.17     0            +7.79      n/a         0       80%, SIGNOFF PASS
r46    2be120e     kiln_rmd   sign-off        +17.26     0            +2.34      n/a         0       60%, SIGNOFF PASS, release run
r47    f4c05c4     kiln_rmd   synthesis       n/a        n/a          n/a        n/a         n/a     119,633 cells, 57.7% at the floorplan
r47    f4c05c4     kiln_rmd   placement       -34.32     -1.56        n/a        n/a         n/a     59%
r47    f4c05c4     kiln_rmd   clock tree      -11.44     -0.04        -234.2     n/a         n/a     10,967 hold buffers
r47    f4c05c4     kiln_rmd   global route    +0.92      0            +6.81      0           n/a     1,244 hold buffers
r47    f4c05c4     kiln_rmd   detailed route  n/a        n/a          n/a        n/a         0       1 h 10 min at 14 threads, 47.4 GB
r47    f4c05c4     kiln_rmd   ECO, final      +15.67     0            +2.84      n/a         0       173 SLVT, 4 slew, 1 RVT swap, 62%
r47    f4c05c4     kiln_mip   sign-off        +13.17     0            +7.79      n/a         0       80%, SIGNOFF PASS
r47    f4c05c4     kiln_rmd   sign-off        +15.67     0            +2.84      n/a         0       62%, SIGNOFF FAIL (clocks: slew 60.678 ps)
r48    cda081e     kiln_rmd   placement       -8.15      -0.02        n/a        n/a         n/a     58%, synthesis buffers removed
r48    cda081e     kiln_rmd   clock tree      +0.26      n/a          -231.9     n/a         n/a     no gate copies, registers 395 to 674 ps
r48    cda081e     kiln_rmd   global route    -1.77      0            +5.01      n/a         n/a     no gate copies, stopped here
r48    bbf3810     kiln_rmd   clock tree      -5.33      -0.01        -231.9     n/a         n/a     353 gate copies, 10,171 hold buffers
r48    bbf3810     kiln_rmd   global route    -2.27      0            -6.84      0           n/a     16 hold buffers at this stage
r48    bbf3810     kiln_rmd   detailed route  n/a        n/a          n/a        n/a         0       1 h 21 min at 14 threads, 47.7 GB
r48    bbf3810     kiln_rmd   ECO, final      +15.82     0            -4.61      n/a         0       swaps only, 62%
r48    bbf3810     kiln_mip   sign-off        +13.17     0            +7.79      n/a         0       80%, SIGNOFF PASS
r48    bbf3810     kiln_rmd   sign-off        +15.82     0            -4.61      n/a         0       62%, SIGNOFF FAIL (slack, electrical)
r49    583c6f4     kiln_rmd   clock tree      -8.43      -0.03        -231.9     n/a         n/a     nodes moved toward far parents, stopped in global route
r49    6f2c591     kiln_rmd   clock tree      -0.05      0            -231.9     n/a         n/a     15 lowest nodes to a nearer parent, 10,512 hold buffers
r49    6f2c591     kiln_rmd   global route    +0.43      0            +9.91      0           n/a     1,145 hold buffers at this stage
r49    6f2c591     kiln_rmd   detailed route  n/a        n/a          n/a        n/a         0       1 h 35 min at 14 threads, 47.7 GB
r49    c819a1a     kiln_rmd   ECO, final      +21.06     0            +2.01      n/a         0       swaps at FF and SS, no new routing, 62%
r49    583c6f4     kiln_mip   sign-off        +13.17     0            +7.79      n/a         0       80%, SIGNOFF PASS, layout of run r46
r49    c819a1a     kiln_rmd   sign-off        +21.06     0            +0.88      n/a         0       62%, SIGNOFF PASS
r50    3179521     kiln_rmd   global route    n/a        n/a          n/a        n/a         n/a     clock nets on M6 and M7, with slack updates, stopped after 45 min
r50    3179521     kiln_rmd   global route    +0.35      0            +10.01     0           n/a     the same without slack updates, 71 s, 1,276 hold buffers
r50    3179521     kiln_rmd   detailed route  n/a        n/a          n/a        n/a         0       1 h 17 min at 14 threads, 47.8 GB
r50    3179521     kiln_rmd   ECO, final      +18.86     0            +2.75      n/a         0       2 slew swaps on kiln_mip's early views, 62%
r50    3179521     kiln_rmd   sign-off        +18.86     0            +2.92      n/a         0       62%, SIGNOFF FAIL, one pin at 326.2 ps slew
r50    7ff698b     kiln_rmd   ECO, final      +18.86     0            +2.75      n/a         0       3 slew swaps on kiln_mip's final views, 62%
r50    7ff698b     kiln_rmd   sign-off        +18.86     0            +2.92      n/a         0       62%, SIGNOFF PASS
=====  ==========  =========  ==============  =========  ===========  =========  ==========  ======  ================

2 Records
=========

The record of each run is in the file of that name:

* r01_first_synthesis.rst
* r02_kiln_mip_place.rst
* r03_top_first_place.rst
* r04_area.rst
* r05_top_place.rst
* r06_top_place.rst
* r07_bench_mutants.rst
* r08_kiln_mip_route.rst
* r09_top_route.rst
* r10_kiln_mip_signoff.rst
* r11_own_checks.rst
* r12_top_detailed_route.rst
* r13_kiln_mip_floorplan.rst
* r14_kiln_mip_signoff.rst
* r15_kiln_mip_signoff.rst
* r16_kiln_mip_signoff.rst
* r17_top_corner.rst
* r18_top_two_passes.rst (with r18_route_drc.txt)
* r19_top_window.rst (an experiment: e69185b with two lines changed, overflow from a global route of the placed database)
* r20_top_window_open.rst
* r21_top_routed.rst
* r22_rebuild_signoff.rst
* r23_top_fanout_limit.rst (an experiment, reverted in 153350e)
* r24_rtl_names.rst
* r25_clock_tree.rst
* r26_incremental_eco.rst
* r27_slew_and_wire_rc.rst
* r28_floorplan_southeast.rst (a reading of the layout)
* r29_route_memory.rst (first-pass trials on kiln_mip)
* r30_top_route_ndr.rst (cut off with its machine)
* r31_kiln_mip_tree.rst
* r32_bench_survivors.rst (bench and mutants only)
* r33_rebuild_signoff.rst
* r34_one_mode_trace.rst
* r35_one_mode_rtl.rst
* r36_ci_time.rst (the time of CI, and its steps side by side)
* r37_handoff_views.rst (on stand-ins for run r33's final databases)
* r38_rebuild_signoff.rst (cut off with its machine before the top's sign-off)
* r39_rebuild_signoff.rst
* r40_tree_levels_clones.rst (experiments on run r39's placement, reverted in e6087e9)
* r41_kiln_mip_survivors.rst (bench and mutants only, no change to the bench)
* r42_clock_gate_survivor.rst (bench and mutants only, no run added)
* r43_start_state.rst (bench only, a testbench cause, no change)
* r44_matrix_slots.rst (RTL, bench, synthesis and floorplan)
* r45_rebuild_signoff.rst
* r46_release.rst (the release run of 1.0, tagged v1.0)
* r47_port_mends.rst
* r48_buffers_clones.rst
* r49_tree_parents.rst
* r50_clock_layers.rst
