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
That added a stage to most registers, and the tree still spread the top's
registers over 108 ps at SS::

   cts: balancing target 393.5 ps over 916 gated registers
   cts: 1024 ungated leaves delayed by one buffer
   cts: kiln_mip tap on clknet_1_0_1_clk, target 197.4 ps, mean register arrival 388.2 ps

The store-element gates of u_satd/u_xform drove their 14 registers
directly, up to 69 um apart, so 591 clock pins read over 60 ps at TT
(the final files of run r22: 707).

2 Fix
=====

The new tree gives every register the same stages: two trunk repeaters
from the southwest pin, a root and three quartered levels of nodes, a tap
or a clock gate, and a leaf buffer or a clock gate. Gates with spread
registers drive leaf buffers of their own. Each level is sized, from the
top, toward the median arrival of its level::

   cts: 1366 leaf buffers (828 behind gates), 24 gates at the leaf level, 231 at the tap level
   cts: 73 taps and 231 gates at the tap level
   cts: 64 nodes at the lowest level, root at 185.1 102.0 um
   cts: trunk of 2 repeaters over 284.2 um
   cts: tap level            304 cells, spread of mean arrivals  61.3 ps before sizing,  45.5 after
   cts: leaf level          1390 cells, spread of mean arrivals  57.7 ps before sizing,  51.9 after

In the first try a leaf-level gate could stand up to 25 um from its
registers (u_regs/g_part), and after global routing 106 clock pins behind
four of those gates read up to 78.9 ps at TT. The second try counts the
gate's own pin in the test for the leaf level, so such a gate drives a
leaf buffer beside its registers.

A master swap drops the estimated parasitics of every net on the cell, so
each swap is followed by a new estimate of those nets. Without it the
first sizing trials read 40 ps too early, since the root's net had lost
its wire.

3 Results
=========

The figures are listed below. Skew and insertion come from the flat skew
and insertion script (scripts/clock_skew.tcl) over the top's netlist and
SPEF written from each database (placement or global-routing estimate)
and kiln_mip's final netlist and SPEF of run r22. The clock slew is at TT
over the same files. Setup and hold are the stage's own report at SS and
FF, with the constraints' derates.

FIGURES

4 Open
======

Insertion misses 350 ps at SS in every try. The trunk and distribution
cost 351 ps of the 419 ps mean at SS in the stage's estimate, which puts
every clock wire on M5 at 19 ohm/um. With the trunk and distribution at
half of M7's resistance, as the double rule on M6 and M7 would give, a
trial of the same tree read 355.8 ps and 81.6 ps at SS and 254.7 ps and
64.6 ps at FF (placement estimate at 6.1 ohm/um and 0.185 fF/um for every
clock wire, not a flow setting). Global routing put 0.27% of M7's tracks
to use, so the trunk does not reach M7 by itself, and no command of the
router holds a net to a layer range. Extraction after detailed routing is
the figure that decides.

Skew over both levels cannot come under about 85 ps at SS while kiln_mip's
tree stays as it is: its ten registers behind the gate of
u_mip/upsampler/entry_line[0].entry_column[0].entry_buffer[0] arrive 40 ps
after the rest of kiln_mip (140.5 to 225.8 ps after its clock buffer,
early against late, on its final files). The top's own registers spread
over 67 ps at SS.

The stage ends with a setup miss of 20.4 ps on the crossing bound of
u_regs/access_wdata[8], which hold repair lengthened; global routing
moves such crossings off hold chains and ended at +1.28 ps. The port skew
of sign-off's clocks check, the stage's own figures at TT and the
routed figures were not measured. The clock-tree stage's hash now
covers tree_kiln_mip.tcl and tree_kiln_rmd.tcl, so make runs kiln_mip's
stage again too, with the same commands.
