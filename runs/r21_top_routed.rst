=========================================================
r21  Top routed to GDS, first full sign-off run under way
=========================================================

The top's global-routing database of run r20 (commit 923478a, kiln_mip at
x = 148.08 um) was routed in detailed routing to the end, then taken
through the ECO, final and GDS stages, all from commit 57506e9 on the
machine and build folder of run r20. kiln_mip's final database, views
and GDS are those of run r20.

1 Detailed routing
==================

A start from run r20's pass-0 database (ROUTE_RESUME=1, 14 threads)
repeated track assignment and stopped 7 minutes into its first pass with
DRT-1231: pins u_refgen/chain[1079]$_DFF_P_/D and
u_satd/u_matrix_queue/slot[5].stored[59]$_DFF_P_/D had no access point
beside the existing wires. Resuming from a partly routed database
therefore does not work as the route stage is written; the stage was run
from the global-routing database to the end instead (no ROUTE_END_ITER),
at 14 threads with nothing large beside it.

=========  ===========  ========  ========================
Pass       Violations   Time      Peak memory
=========  ===========  ========  ========================
0          37,754       44.5 min  42.6 GB
1          6,333        56.3 min  46.7 GB
2          4,579        40.1 min  46.7 GB
3          275          22.9 min  46.7 GB
4 to 8     55 to 1      12 min    46.7 GB
9          0            5 s
=========  ===========  ========  ========================

Detailed routing took 2 h 58 min (3 h 6 min for the stage), and ended
with 0 violations and 0 antenna violations, so no diode was inserted:
812,444 um of wire and 1,242,189 vias. Pass 0 gave the same count as in
run r20 (37,754), as a pinned thread count should.

2 ECO and final
===============

The ECO stage (flow/scripts/eco.tcl, SLVT swaps only) timed the routed
database with its own extraction at SS and FF, against kiln_mip's early
views: setup -3.64 ps (one end), hold +2.43 ps. It swapped 62 cells on
paths within 15 ps of failing to their SLVT twins, undid none for hold,
and left setup at +20.79 ps and hold at +2.43 ps. One of the swapped
cells is a kiln_mip output clamp (u_scan_clamp/bit_clamp[1].and_gate),
which the UPF's -lib_cells list allows.

The final stage placed 183,205 fillers, extracted the SPEF and read the
same slack with kiln_mip's final views: +20.79 ps and +2.43 ps; design
area 33,434 um2, 58% utilization. The GDS was merged with kiln_mip's
(no orphan cells). The layout picture is kiln_rmd_final_r21.png.

3 Sign-off run
==============

`signoff run signoff/kiln_rmd.toml -j 11 --record` started on the final
files at 16:26 UTC with the configuration of commit 57506e9. At the time
of this record it had not ended; the checks that had ended:

* pass: lock, placement, size, design, structure, bench, coverage, equiv,
  grid, macros, lvs, parasitics, slack (54 items, every mode at SS and
  FF), corners, gatesim, power, exceptions, constrained, sdc.
* n/a: frozen, rebuilt, antenna (the kit has no antenna rules).
* fail, crossings: the second stage of the core reset's copy is named
  u_core_reset_sync.rst_n_out in the netlist, not stage2, and the shift
  entry matched nothing, since the check does not search shift mode.
  Commit 036cd06 mends both entries; `signoff run --only crossings` with
  that configuration passed (1 of 1).
* fail, electrical: the slew limit of 0.32 ns is exceeded at 46 to 55
  pins a corner, in every mode, worst 0.3497 ns at SS and 0.3648 ns at
  FF, on u_satd/u_source/_10439_/A and _08287_/A.

Still running then: mutants, rtl, routing, ir, drc, clocks, and the
checks after them. This record does not give their result.

4 The project's own checks on the final files
=============================================

Run one after another at two threads beside the sign-off run, each
script directly:

===============  ======  ==================================================
Check            Result  Figures
===============  ======  ==================================================
cell_share       pass    SLVT 16.7% of logic cells, 15.9% of all; top
                         utilization 57.85% final, 54.44% placed
clock_skew       fail    over both levels, func: insertion 411.6 ps and
                         skew 126.1 ps at SS, 300.2 ps and 100.3 ps at FF
check_clamps     fail,   the clamp above, then pass once the check takes
                 pass    any cell of the UPF's list (commit 036cd06)
flat_timing      fail    setup +10.2 ps (func, SS); hold +2.4 ps (func,
                         FF); shift at FF: hold -8.5 ps, 85 ends, TNS
                         -256.6 ps, from src_data and src_type into
                         u_ingest and from scan_in[16] into u_regs; every
                         session warns that pwr_mip_iso_n, reg_rst_n and
                         rst_n have no input delay, which the script
                         counts as a failure
reset_xcheck     pass
xprop_check      fail    with kiln_mip's outputs unknown, src_ready and
                         cand_valid are unknown from cycle 1535 (334 of
                         560 beats, 6 of 36 records); it passed on the
                         placed netlist
scan_shift       not     still running at the time of this record
                 ended
===============  ======  ==================================================

The sign-off's own slack check passed shift mode at FF while the flat
script finds 85 hold misses there; the two time the input ports
differently (sign-off derives port budgets from the tree), which has not
been traced yet.
