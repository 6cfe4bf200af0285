============================================================
r40  The top's tree: a distribution level fewer, gate clones
============================================================

Run r39's skew and insertion over both levels read 88.0 ps and 378.1
ps at SS against 80 and 350 (runs/r39_rebuild_signoff.rst, section 3).
Two changes of the top's tree script were judged on run r39's placed
database (commit b355241's placement), the first at the tree stage's
estimate and the second at the tree stage and at global routing. Both
were run beside run r39 in a build folder of their own; neither is in
the flow.

1 One distribution level fewer
==============================

The plan proposed a node level fewer: the script takes round(log4(327
/ 5)) = 3 levels below the root, and a node count of 20 a node gives 2,
each last node then driving about 20 taps. The tree alone was built
with node_loads = 20 (an environment setting of the experiment's copy
of flow/scripts/tree_kiln_rmd.tcl, not committed) and compared with run
r39's own tree stage, both at the stage's estimate (placement
parasitics, clock wires on M5, SS with the constraints' derates):

=====================================  ==============  ==============
Late arrival at SS (ps)                Run r39 tree    Two levels
=====================================  ==============  ==============
Taps, mean                             350.9           332.6
Tap-level gates, mean                  341.3           331.3
Leaf buffers, mean                     386.2           383.0
Gated registers, mean / latest         419.7 / 507.9   422.2 / 500.8
Ungated registers, mean / latest       415.1 / 431.4   409.3 / 433.6
=====================================  ==============  ==============

The taps arrive 18 ps earlier, but the registers' mean moves by less
than 6 ps and the latest ungated register 2 ps later. Each level is
sized to bring its cells to the level's median, so what a level gains
is given back below it, and the longer wire under the last nodes
slows the tap stage. The change is not taken.

2 Tap-level clock gates cloned by location
==========================================

The latest registers of the estimate are gated ones, behind a handful
of clock gates of u_refgen's store. One of them,
u_refgen/g_store[1].g_group[8].u_left_gate/u_icg at (69, 44) um, drives
eight leaf buffers from (101, 5) to (126, 111) um, so its own stage
took 128 ps (343 ps at its clock pin, 471 ps at its leaves' inputs)
against about 35 ps for a tap, and its registers arrived at 508 ps.

Commit e9d63db (reverted in e6087e9) clones such a gate: where a tap-level
gate's leaves spread over more than a tap's group (16 loads within 60
um), the gate moves to the centre of its first cluster of leaves and
each other cluster gets a copy on the same enable, scan enable and
clock. Sign-off's equivalence checks take cloned clock gates as
enables (signoff help logic). The tree stage then placed 52 clones
(307 gates at the tap level) and the stage's own repair followed:

=====================================  ==============  ==============
Tree stage, SS estimate (ps)           Run r39         Clones
=====================================  ==============  ==============
Tap level, spread of cell means        127.0           49.2
Leaf level, spread of cell means       112.2           46.4
Gated registers, earliest / latest     383.8 / 507.9   401.9 / 444.7
Ungated registers, earliest / latest   403.2 / 431.4   397.3 / 433.6
kiln_mip clock pin (target)            257.3 (240.3)   213.7 (234.5)
Setup after repair, hold               -8.69, +9.95    -6.31, +9.88
Hold buffers                           10,159          9,502
=====================================  ==============  ==============

Global routing of both databases (flow/scripts/grt.tcl, with
estimate_parasitics -global_routing -spef_file and write_verilog
after it), judged by scripts/clock_skew.tcl with kiln_mip's final files
of run r39 (the tap cells taken out of the written netlist, which has
no Liberty view of them):

=====================================  ==============  ==============
Global route, SS (ps)                  Run r39         Clones
=====================================  ==============  ==============
Root input (trunk end)                 120.7           126.2
Tap inputs, mean                       332.0           338.7
Top's sinks, earliest / mean / latest  363.3 / 392.8   378.5 / 398.7
                                       / 430.0         / 425.9
kiln_mip pin                           235.4           200.0
kiln_mip's sinks, earliest / latest    359.5 / 422.3   326.0 / 388.9
Insertion, skew at SS                  430.0, 84.8     425.9, 112.6
Insertion, skew at FF                  328.0, 82.4     309.3, 84.4
Setup, hold after repair               +10.46, +10.00  +1.93, +9.40
=====================================  ==============  ==============

The clones narrow the top's own sinks from 66.7 to 47.4 ps, as the
estimate said, but the latest sink moves only 4 ps, since the top's
mean rises 6 ps, and kiln_mip's branch now leaves the trunk's second
repeater and lands its pin 35 ps earlier, which takes the skew over
both levels from 84.8 to 112.6 ps. The branch picks among the trunk's
repeaters and the root by an estimate with the trunk's delay a stage,
and neither choice lands within 17 ps of its target at the tree stage,
while global routing moves the pin by 20 to 35 ps more. The change is
not taken as it stands. What it needs is a kiln_mip branch that can be
aimed finer than a trunk stage (a tap of its own on the root's net with
sized delay, or the pin's buffer chosen at global routing), and a mean
that does not rise.

Global routing reads the insertion about 50 ps above the routed,
extracted figure (430.0 against 378.1 ps for run r39's tree), so these
figures compare the two trees with each other only.

3 Commands
==========

From a worktree of commit e9d63db, with build/kiln_rmd/place.odb and
build/kiln_mip/views_early linked to run r39's::

   DESIGN=kiln_rmd MIP_VIEWS=build/kiln_mip/views_early openroad -exit -no_init -threads 4 flow/scripts/cts.tcl
   DESIGN=kiln_rmd MIP_VIEWS=build/kiln_mip/views_early openroad -exit -no_init -threads 4 build/grt_spef.tcl

where grt_spef.tcl sources flow/scripts/grt.tcl and then writes the
global-routing parasitics and the netlist. Run r39's global routing was
repeated the same way from its clock-tree database. The tree alone
(section 1 and the estimate of section 2) was built by a script that
reads the placed database, the settings and the constraints and
sources the tree script.
