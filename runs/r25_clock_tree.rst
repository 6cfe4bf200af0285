======================================
r25  The top's clock tree laid out
======================================

The top's clock-tree stage was rebuilt around a tree of its own
(flow/scripts/tree_kiln_rmd.tcl, implementation plan section 5) in place
of the tree builder with delay added after it. kiln_mip's stage runs the
same commands as before (flow/scripts/tree_kiln_mip.tcl). Both tries
started from the placed database of the main build (run r22's scripts)
and kiln_mip's early views, ran the stage at four threads, and were taken
through global routing (grt.tcl, four threads). Neither was routed in
detail, so no sign-off check ran on them.

1 Cause
=======

In the old stage every clock gate hung on a leaf of the stock tree. The
stage then moved each gate with a subtree up the tree and gave every
ungated leaf one more buffer, 1,024 of them, to bring the branches level.
That added a stage to most registers, and in the main build's clock-tree
database (judged as in section 3) the tree still spread the top's
registers over 108 ps at SS::

   cts: balancing target 393.5 ps over 916 gated registers
   cts: 1024 ungated leaves delayed by one buffer
   cts: kiln_mip tap on clknet_1_0_1_clk, target 197.4 ps, mean register arrival 388.2 ps

The store-element gates of u_satd/u_xform drove their 14 registers
directly, up to 69 um apart, so 591 clock pins of that database read
over 60 ps at TT (707 on the final files of run r22).

2 Fix
=====

The new tree gives every register the same stages: two trunk repeaters
from the southwest pin, a root and three quartered levels of nodes, a tap
or a clock gate, and a leaf buffer or a clock gate. Gates with spread
registers drive leaf buffers of their own. Each level is sized, from the
top, toward the median arrival of its level::

   cts: 1388 leaf buffers (850 behind gates), 2 gates at the leaf level, 253 at the tap level
   cts: 69 taps and 253 gates at the tap level
   cts: 64 nodes at the lowest level, root at 185.1 100.2 um
   cts: trunk of 2 repeaters over 282.3 um
   cts: tap level            322 cells, spread of mean arrivals  75.1 ps before sizing,  46.1 after
   cts: leaf level          1390 cells, spread of mean arrivals  62.7 ps before sizing,  47.4 after
   cts: kiln_mip pin at 251.8 ps against 237.9 ps (mean register arrival 413.7 less 150.8 and 25.0)

In the first try a leaf-level gate could stand up to 25 um from its
registers (u_regs/g_part), and after global routing 106 clock pins behind
four of those gates read up to 78.9 ps at TT. The second try counts the
gate's own pin in the test for the leaf level, so such a gate drives a
leaf buffer beside its registers.

A master swap drops the estimated parasitics of every net on the cell, so
each swap is followed by a new estimate of those nets. Without it a
trial read the tree up to 60 ps early, since the root's net had lost its
wire.

3 Results
=========

The figures are listed below. Skew and insertion come from the flat skew
and insertion script (scripts/clock_skew.tcl) over the top's netlist and
SPEF written from each database (placement or global-routing estimate)
and kiln_mip's final netlist and SPEF of run r22. The clock slew is at TT
over the same files. Setup and hold are the stage's own report at SS and
FF, with the constraints' derates.

=====================================  =============  =============  =============
Item                                   Before         First try      Run r25
=====================================  =============  =============  =============
Clock tree stage
Insertion SS, FF (ps)                  442.0, 322.0   448.9, 341.0   445.5, 338.0
Skew SS, FF (ps)                       125.8, 103.0   87.5, 83.5     85.2, 80.6
Top's registers, earliest to latest    316.2 to       361.5 to       360.3 to
at SS (ps)                             424.1          428.1          424.6
kiln_mip's registers at SS (ps)        356.6 to       364.7 to       361.2 to
                                       442.0          448.9          445.5
Clock pins over 60 ps at TT, worst     591, 87.5 ps   0, 54.8 ps     0, 48.7 ps
Setup SS, hold FF after repair (ps)    +1.28,         -20.42,        -5.89, +9.95
                                       -233.71        +9.95
Hold buffers                           9,807          9,839          9,767
Cells                                  121,888        119,933        119,879
Global routing
Setup SS, hold FF (ps)                 -5.06, +9.71   +1.28, +10.00  +5.90, +9.99
                                       (run r22)
Insertion SS, FF (ps)                  not measured   394.0, 288.1   392.8, 287.1
Skew SS, FF (ps)                       not measured   82.4, 76.5     84.4, 74.1
Top's registers at SS (ps)             not measured   312.3 to       308.4 to
                                                      366.6          365.2
Clock pins over 60 ps at TT, worst     not measured   106, 78.9 ps   0, 54.2 ps
Hold buffers                           979 and 143    582            621
                                       (run r23)
Cells, area                            --             120,642,       120,622,
                                                      32,953 um2     32,943 um2
=====================================  =============  =============  =============

The "Before" column is the main build's clock-tree database (the old
stage), judged the same way. It has no global-routing database of its
own scripts, so only run r22's timing is given there. The final files of
run r22 read 411.6 ps and 126.1 ps at SS, and 300.2 ps and 100.3 ps at
FF, with routed parasitics. The first try ran commit d385ebe with the 25 ps
lead for kiln_mip that commit 0e56296 added, and run r25 ran commit
0e56296. The later
commit changes comments and the position of a pin without shapes, which
no clock pin of the top has.

The commands were, from the worktree's root, with
MIP_VIEWS=build/kiln_mip/views_early::

   DESIGN=kiln_rmd openroad -exit -no_init -threads 4 flow/scripts/cts.tcl
   DESIGN=kiln_rmd openroad -exit -no_init -threads 4 flow/scripts/grt.tcl

The netlist and SPEF for the flat check were written in a session of
their own from the clock-tree database (estimate_parasitics -placement
-spef_file, write_verilog) and at the end of the global-routing session
(estimate_parasitics -global_routing -spef_file), and the check ran as
the project's script with KILN_RMD_NETLIST, KILN_RMD_SPEF,
KILN_MIP_NETLIST and KILN_MIP_SPEF set to them. The stage took 13
minutes, about 6 of them in sizing, and global routing 12 minutes.

4 Open
======

Insertion misses 350 ps at SS in every try. The trunk and distribution
cost 351 ps of the 419 ps mean at SS in the stage's estimate, which puts
every clock wire on M5 at 19 ohm/um. With the trunk and distribution at
half of M7's resistance, as the double rule on M6 and M7 would give, a
trial of the first try's tree read 355.8 ps and 81.6 ps at SS and
254.7 ps and 64.6 ps at FF (placement estimate at 6.1 ohm/um and 0.185 fF/um for every
clock wire, not a flow setting). Global routing put 0.3% of M7's tracks
to use, so the trunk does not reach M7 by itself, and no command of the
router holds a net to a layer range. Extraction after detailed routing is
the figure that decides.

Skew over both levels cannot come under about 85 ps at SS while kiln_mip's
tree stays as it is: its ten registers behind the gate of
u_mip/upsampler/entry_line[0].entry_column[0].entry_buffer[0] arrive 40 ps
after the rest of kiln_mip (140.5 to 225.8 ps after its clock buffer,
early against late, on its final files). The top's own registers spread
over 64 ps at SS in the clock-tree stage and 57 ps after global routing.
kiln_mip's pin landed 14 ps after its target, because the branch from
the root's net cannot come earlier, so its latest registers set the
insertion: up to 28 ps of it could go with a branch that lands on time.

The stage ends with a setup miss of 5.9 ps on the crossing bound of
u_regs/access_wdata[8] (20.4 ps in the first try), which hold repair
lengthened. The global-routing stage moves such crossings off hold
chains and ended at +5.90 ps. Sign-off's clocks check (port skew among others) and the routed and
extracted figures were not run, since neither try was routed in detail. The clock-tree stage's hash now
covers tree_kiln_mip.tcl and tree_kiln_rmd.tcl, so make runs kiln_mip's
stage again too, with the same commands.
