==========================================
r36  Time of CI
==========================================

CI took 56 minutes in a fresh clone of commit 0143e39 and 80 minutes in
one of 4ade558, against the 20 minutes that the requirements aim at. Its
steps ran one after another: the function checks of kiln_mip, those of
the top, the flow to the top's placement with kiln_mip through its clock
tree, then the early runs and the floorplan check.

1 Where the time went
=====================

Each sign-off group was run alone at each level, from the worktree of
commit d321171, with its own output folder, beside a full build of both
levels. The load is the one-minute load average of the 15-core machine
at the end of the run.

The group times are listed below.

=========  ========  ====  ===========  =====  ====================================
Group      Level     -j    Time         Load   Notes
=========  ========  ====  ===========  =====  ====================================
design     kiln_mip  15    10 s         3
design     kiln_rmd  15    13 s         3
bench      kiln_mip  4     2 min 23 s   9
bench      kiln_rmd  4     3 min 7 s    3      15 s Verilator, 2 min 20 s C++, 20 s runs
bench      kiln_rmd  2     4 min 6 s    31
coverage   kiln_mip  4     3 min 29 s   9
coverage   kiln_rmd  4     3 min 13 s   6
mutants    kiln_mip  6     5 min 33 s   12
mutants    kiln_mip  4     6 min 24 s   36
mutants    kiln_rmd  6     9 min 32 s   10     1 min to the build, 2 min C++, 5.5 min mutant runs
mutants    kiln_rmd  4     15 min 42 s  24     load 24 to 36 during the run
early      kiln_rmd  15    3 min 6 s    11     top placed without repair, kiln_mip's early views
floorplan  kiln_rmd  4     1 min 36 s   11     scripts/check_floorplan.tcl
=========  ========  ====  ===========  =====  ====================================

A bench build compiles with at most four cores whatever -j is, so above
four -j shortens only the runs, and in mutants the mutant runs and the
proofs of survivors. All groups of one run start together and share its
cores. The runs at a lower -j met a far higher load, so the pairs show
the direction and not the scaling.

The stage times of the full build of commit d321171 (four threads a
stage) are read from its logs' dates and listed below.

==========  =====================  ==========
Level       Stage                  Time
==========  =====================  ==========
kiln_mip    synthesis              1 min 15 s
kiln_mip    floorplan, scan, pdn   1 min 21 s
kiln_mip    placement              2 min 25 s
kiln_mip    clock tree             5 min 48 s
kiln_mip    early views            43 s
kiln_rmd    synthesis              6 min 47 s
kiln_rmd    floorplan, scan        1 min 6 s
kiln_rmd    pdn                    3 min 27 s
kiln_rmd    placement              37 min 28 s
==========  =====================  ==========

Of the top's placement, global placement took 30 min 16 s, almost all in
the two timing-driven passes, each of which runs the resizer's repair on
the whole design and keeps it::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    [INFO GPL-0107] Timing-driven: repair_design delta area: -557.360 um^2 (-2.66%)
    [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
    [INFO GPL-0107] Timing-driven: repair_design delta area: 408.123 um^2 (+2.01%)

Port buffering, repair, timing repair and legalization took the other
7 min 12 s. The same script with global placement not timing-driven,
started from the same power grid database, reached the end of its flow
checks in 2 min 25 s at 1.4 GB, and legalization took 5 s more.

2 Changes
=========

The CI steps now run side by side under make -k -j (commit 107cd8d).
The function checks of each level take every core at low priority, so
that the flow, which sets the total time, keeps its cores. The top is
placed without repair (PLACE_REPAIR=0): global placement not
timing-driven, the flow checks, then legalization with no port buffers
and no repair. kiln_mip's early views are written from its placement
(commit 5eee7cf), which leaves its clock tree out of CI. The views from
the placement have the same abstract as those from the clock tree, and
their clock-to-output arcs are within about 20 ps at SS (280.1 against
262.4 ps on up_buf at the smallest load). The top's early run now takes
those views (commit 4393826), where before it had no Liberty for
kiln_mip and left kiln_mip's paths unjudged::

    note: there is no Liberty yet for kiln_mip (build/kiln_mip/views/kiln_mip_SS.lib), so its paths, unconstrained endpoints and unclocked registers were not judged

With the views its constrained check judges 26 items, against 16. The
flow's synthesis goals now run in a serial sub-make, since under make -j
the flow would start its canonicalize and yosys goals together (commit
cee5833).

On legalization: the floorplan check failed the globally placed top on
every macro's keep-out (11 to 76 cells inside each) before legalization,
and the early run then judged the taps only for the 107,774 of 107,916
cells that lay on a row. After legalization both pass on every cell.

3 Checks seen to fail
=====================

With a constraint that matches nothing added to the top's functional
constraints in the clone, CI's placement stopped, the top's early and
floorplan steps were not run and make ended with status 2, while
kiln_mip's steps ran and passed::

    Error: place.tcl, 55 place: [WARNING STA-0366] port 'no_such_port' not found
    make: Target 'ci-early-kiln_rmd' not remade because of errors.

With the second neighbor macro moved in the floorplan script from
y = 22.08 um to 12.0 um, over the first, the floorplan, scan and power
grid stages ran, and CI's placement stopped after its global placement,
with status 2 from make::

    Error: place.tcl, 190 place: macros u_nbrmem/g_macro\[0\].u_sram.u_macro and u_nbrmem/g_macro\[1\].u_sram.u_macro overlap

4 Result
========

The new CI was run by .ci/run in a fresh clone of commit c1b8657 with an
empty build folder, held to 4 cores by taskset, beside the full build of
both levels, whose routing and global routing ran at higher priority.

=========================  ===============  ===============
Step                       Ended after      Took
=========================  ===============  ===============
kiln_mip placement         6 min 26 s
kiln_mip early views       7 min 58 s       1 min 32 s
kiln_mip early run         8 min 15 s
top synthesis              9 min 41 s       9 min 41 s
top floorplan, scan, pdn   13 min 36 s      3 min 55 s
top placement (CI)         17 min 35 s      3 min 59 s
top floorplan check        19 min 47 s      2 min 12 s
top early run              26 min 37 s      9 min 2 s
kiln_mip function checks   37 min 31 s
top function checks        43 min 19 s
=========================  ===============  ===============

It passed in 43 min 20 s, at a peak of 2.6 GB in one process. On 4 cores
the function checks set the time. On the 15 cores that CI has to itself,
the flow sets it: with the stage times of section 1, taken with the
cores that each stage asked for (top synthesis 6 min 47 s, its
floorplan, scan and pdn 4 min 33 s, its placement without repair
2 min 50 s and its early run 3 min 6 s), the top's early run would end
after about 17 minutes, while kiln_mip's views are ready after about 6.
This is an estimate, not a run.

A second run, in a fresh clone of commit 706285b (the stamps through a
temporary file of each make, and these documents), was stopped after
8 min 37 s by a guard on free memory, which had fallen to 8 GB as the
full build's detailed routing of the top grew. By then kiln_mip's flow,
its early views and its floorplan check had passed under make -j, and
the top's synthesis was running. CI's time on the final commit is
therefore not measured.

5 Not checked
=============

CI no longer runs kiln_mip's clock tree or the repair half of the top's
placement, so a fault that only those show waits for the full build.
The floorplan check reads the top's utilization before the repair's
buffers, 54.8% here. The top's placement figures in CI rest on
kiln_mip's views from its placement, with the plan's insertion, and no
slack is judged. A compiler cache was tried on the bench builds of the
two levels: only 3 of 19 compile units were equal, since Verilator
groups its files and ten of 78 files differ between the levels, so it
saved nothing and is not used.
