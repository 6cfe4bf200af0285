================================
r35 RTL of the one-mode change
================================

This run built the change of section 7.4 of the microarchitecture, after
design review R28 to R33, and measured it with the testbench and with the
top's synthesis. Before the change the slowest 16x16 mode list, one mode a
block, ran at 41.06 cycles per mode against 32 (run r34).

1 Change
========

kiln_satd now passes port A's request through two registers and gives the
first (ra_ahead_en, ra_ahead_buf, ra_ahead_odd) to kiln_refgen, which picks
one gather word a cycle, a cycle ahead, on a macro that port A leaves free.
The top row is kept as lists of even and odd groups, left words are typed
as neighbor, packed (either macro) or single-row (own macro), and a left
word follows the last top neighbor word. kiln_srcmem writes the packed
column into both macros and has no port B grant. kiln_sched releases a
reference half at the later of the last regular issue and the last pick,
accepts up to five blocks with four-bit sequence numbers, and kiln_candout
holds 15 records.

The first build passed every testbench run and took every one-mode list of
angular, planar and DC modes to 32.00, but left one-mode matrix streams at
32.25 to 32.44. A build with CAND_BLOCKS at 6 gave the same figures, so the
limit of blocks in flight was not the cause. A cycle monitor bound into
kiln_sched and kiln_satd for that build only, not kept in the repository,
showed the drain of a block of one transposed matrix mode starting a cycle
after it was due:

.. code-block:: text

   165938 DLAST | 165939 DFIRST | 165941 LOAD bh=1 | 165946 BLDONE |
   165947 MXISS | 165948 PFIRST | 165963 PLAST | 165970 DLAST |
   165972 DFIRST | 165977 NOPOP pend=1

The load of the boundary half began three cycles after the last drain
decision of its previous block, and bl_done came with the last write.
The rules of sections 4.5 and 4.6 allow a write from the second cycle after
that decision and a first product word a cycle after the last write, so
the half is now loaded in the cycle its drain count closes and bl_done
leads the last write by a cycle. The drain then starts on time (load at
d+2, bl_done at d+6, words d+8 to d+23, drain at d+33).

2 Testbench
===========

sign-off's bench check (signoff run signoff/kiln_rmd.toml --only
bench,goals) passed 16 of 16 items before (commit 955788d) and after (the
branch with the testbench runs of the one-mode review merged). The runs
took 40 s before and 45 s after, most of the rise in the phase sweep that
the matrix_order run now holds. Its figures are listed below, in cycles
per mode.

==============================  =======  =======
Figure                          Before   After
==============================  =======  =======
cycles_per_mode (workload)      32.000   32.000
cycles_per_mode_peak            2.000    2.000
cycles_per_mode_lists           41.062   32.000
cycles_per_mode_one_top         40.500   32.000
cycles_per_mode_one_bottom      41.938   32.000
cycles_per_mode_one_inner       41.000   32.000
cycles_per_mode_pairs           32.000   32.000
cycles_per_mode_pairs_top,      32.000   32.000
_bottom, _inner
cycles_per_mode_no_dc           32.000   32.000
cycles_per_mode_8x8_two         16.071   13.343
cycles_per_mode_4x4_two         10.800   9.571
cycles_per_mode_4x4_four        5.457    5.200
cycles_per_mode_4x4_six         3.752    3.429
cycles_per_mode_one_phase       not run  37.250
==============================  =======  =======

The new runs release_late_pick, left_fixed and tile_release_tail pass, and
isolation passes with five blocks in flight. The one-mode phase sweep
(section 7.4.11 of the microarchitecture) runs streams of mode 18 alone
and of transposed matrix modes alone at 32.0 inside the tile, on the top
row, on the left edge and on the corner, with cand_ready stalls of 0 to
16 cycles. Its streams that mix regular and matrix blocks at random run at
32.0 to 37.2, and the goal of 32 fails:

.. code-block:: text

   inner, mixed    33.1  32.0  33.1  34.4  32.4  32.0  34.4  32.8  32.0  35.5 ...
   top, mixed      33.6  32.2  35.4  32.0  34.2  32.6  34.6  33.2  32.2  37.2 ...
   slowest segment: top, mixed, stall 9

The same build ran the bench with other seeds: sizes, gather, stalls,
few_modes, matrix_drop, left_fixed, release_late_pick, tile_release_tail
and core_reset with seeds 101 to 104, and workload, matrix_order,
isolation, isolation_stream, registers and reg_reset with seeds 201 and
202, 48 runs, all passed. The phase sweep gave 36.25 and 36.5 with seeds
201 and 202.

Two trials on a copy of the RTL outside the repository probed the mixed
streams. Raising gd_valid at the last reference write for a block with no
regular mode, which skips the DC and corner steps that it does not use,
took the slowest segment from 37.25 to 36.5. An array queue of 31 beats
instead of 24 left the corner's mixed stream at 36.5 and failed a check of
the bench. Neither was kept.

The rates of the specification's table (section 4.2) for 8x8 lists of two
to six modes, 4x4 lists of two to eighteen and one-mode blocks on the left
edge and the corner were measured by a temporary run added to a copy of
the testbench outside the repository, with seeds 21 to 24 (40 blocks a
list at inner positions, the first four left out). One-mode blocks of
angular, DC or matrix modes ran at 32.000 on the left edge and the corner
with every seed.

3 Synthesis
===========

make build/kiln_rmd/synth/kiln_rmd.v (four threads, 10 minutes) gives the
figures below, compared with the synthesis of commit cd2c2be, whose RTL
and flow equal those of commit 955788d before the change. Cells exclude the six macros, areas are in um2 with
flops at their synthesized size.

===========  ============  ===========  ======  ============  ===========
Unit         Cells before  Cells after  Change  um2 before    um2 after
===========  ============  ===========  ======  ============  ===========
kiln_candout 1,466         1,861        +395    295.6         370.7
kiln_refgen  27,921        27,986       +65     3,365.2       3,373.5
kiln_satd    29,749        29,832       +83     4,801.0       4,807.5
kiln_sched   5,965         5,872        -93     722.0         705.2
kiln_srcmem  2,906         2,810        -96     351.1         345.9
kiln_sorter  2,978         3,171        +193    438.1         454.9
kiln_coef    3,378         3,327        -51     404.2         402.2
Others       33,554        33,552       -2      4,227.8       4,237.4
Total        107,917       108,411      +494    14,605.0      14,697.4
===========  ============  ===========  ======  ============  ===========

kiln_sorter and kiln_coef did not change, and moved between the two runs.
The total is 0.6% more cell area, and the utilization of the frozen outline
is estimated to rise by about 0.2 points with flops at scan size.

The new path from kiln_satd's ra_ahead registers to kiln_refgen was timed
with OpenSTA on the synthesized netlist at SS (all three threshold
voltages, constraints/kiln_rmd_func.sdc, ideal clocks and wires, kiln_mip
from its early SS view). Synthesis merged ra_ahead_en and ra_ahead_buf
with kiln_satd's first tracking registers, which were taken as start
points too. The worst path ends at a gather count:

.. code-block:: text

   Startpoint: u_satd/track_buffer[0]$_DFF_P_
   Endpoint: u_refgen/top_count[5]$_SDFFE_PN0P_
    51.4   51.4 ^ u_satd/track_buffer[0]$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_L)
    ...
    36.6  497.4 ^ u_refgen/_43658_/Y (AND3x1_ASAP7_75t_R)
   455.9   slack (MET)

With a 100 ps wire estimate and OCV the path takes about 642 ps of the
750 ps held for it (microarchitecture, section 6).

4 Mutants and coverage
======================

sign-off's mutants check (signoff run signoff/kiln_rmd.toml --only
mutants) caught 29 of 30 mutants overall and 16 of 20 in control logic on
the first build, against 29 and 18 before (run r32). Two new control
survivors had no effect at the ports: the reset of kiln_sched's issue
flags, which acceptance writes before any read, and the GATHER enable of
kiln_refgen's request fields, which count only with req_valid. The flags
lost their reset and the fields now load every cycle. The check then gave
29 of 30 and 18 of 20 again, with the two survivors of run r32 (the
sorter's keep wait and kiln_mip_bdry's sum_side):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 926 s
           note: all: 96.7% by the design's own bench alone
           note: control: 90.0% by the design's own bench alone

Coverage (signoff run signoff/kiln_rmd.toml --only coverage) passed with
99.9% of lines and 99.7% of branches, as before. Every line and branch
left uncovered lies in kiln_mip_upsample and kiln_regs, which did not
change. kiln_mip's configuration (--only bench,mutants,coverage) passed
its 14 bench items and gave 28 of 30 and 19 of 20 mutants, as in run r32,
and 100% of lines and 97.5% of branches.

5 Not checked
=============

The synthesis and the STA are of commit da708ef. The later commit
d56c2b2 (request fields without an enable, issue flags without a reset)
was not synthesized, because the machine had no memory to spare while
the top was routed beside it. The path was not timed after placement,
because the top was not placed with this RTL, and the synthesized netlist
has no wires. Gate-level simulation and the four-state reset check were
not run on the new netlist. The mixed
one-mode streams miss the rate and stay open (signoff/pending). The
short-list rates of the specification rest on four seeds of the
temporary run and the bench's seed 3.
