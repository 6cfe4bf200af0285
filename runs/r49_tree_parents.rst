======================================================
r49 Tree parents by location, gate copies' scan enable
======================================================

This run lays out the top again from run r48's placed database (run
r47's netlist, the RTL of commit f4c05c4) with a new clock tree stage
and an ECO stage that routes again only on a miss, and judges both
levels. kiln_mip's sources and the scripts that it runs did not change
in any line that it runs, and its layout is that of run r46.

1 Clock tree
============

In run r48 the top's latest registers over both levels were the 100
behind clkbuf_tap_19 (u_refgen/w1_coarse and w1_small), at 401.9 ps at
SS, 18 ps after any other of the top's, which put the skew over both
levels at 95.2 ps. The median cuts of the distribution group by count,
and clkbuf_tap_19, west of kiln_mip, had fallen to a lowest node,
clkbuf_node2030, whose parent clkbuf_node203 stood east of it, 137 um
away. The node stood beside its tap, so the whole wire lay on the
parent's net, where no slew bound sized anything; routed round
kiln_mip's north edge, the node's input read 144.8 ps of slew at SS.

The tree stage (commits 583c6f4 and 6f2c591) now makes four changes:

* A lowest node hangs on the nearest node of its parent's level where
  that lies over 30 um nearer than its own parent, which keeps every
  branch's stages equal. 15 lowest nodes changed parent, clkbuf_node2030
  among them (137.4 um to 19.7 um). Each node then moves to the centre
  of what it drives, from the lowest level up.
* From the root down, a node whose parent lies over 30 um further from
  it than its own furthest load moves toward its parent until the two
  wires are equally long, a point inside a macro going to its nearest
  edge. 56 nodes moved.
* Sizing and slew repair bound the slew at the inputs of the tree's own
  cells at 80 ps at SS on the placement estimate, where they had no
  bound.
* After the tree, scan_en is freed of case analysis while the nets are
  buffered again, since the clock gate copies join scan_en's branches
  after the placement's repair. 216 buffers went into 74 nets.

The first commit alone (nodes moved toward their parents, tree inputs
bounded) was built through the tree stage and global routing, and
stopped there: clkbuf_tap_19's registers stayed the latest at the tree
stage's estimate (426.3 ps, as in run r48), because the branch still
ran east to clkbuf_node203 and back west. The tree stage's figures
below are at SS on the placement estimate, with the constraints'
derates.

=====================================  ==============  ==============  ==============
Tree stage                             r48             583c6f4 alone   r49
=====================================  ==============  ==============  ==============
Distribution 2, 3, 4, spread after     49.1, 57.1,     52.5, 56.4,     26.2, 30.6,
sizing                                 61.1 ps         63.8 ps         41.9 ps
Tap level, spread after sizing         60.3 ps         70.1 ps         42.9 ps
Leaf level, spread after sizing        51.7 ps         64.5 ps         34.9 ps
Gated registers, earliest / latest     387.5 / 447.8   383.5 / 444.4   377.6 / 420.8
Ungated registers, earliest / latest   396.0 / 444.3   390.4 / 447.7   386.6 / 417.7
kiln_mip pin against its target        236.0 / 233.3   222.2 / 222.6   221.6 / 220.8
Setup after the stage's repair         -5.33 ps        -8.43 ps        -0.05 ps
Hold buffers at the stage              10,171          8,891           10,512
=====================================  ==============  ==============  ==============

The tree stage's estimate had read run r48's registers within 60 ps,
and routing put them over 83 ps. A probe of the clock arrivals below
each tree cell (late, at SS, no derates) on run r48's databases read
the tap level's registers within 57.4 ps on the tree stage's
placement estimate and within 93.8 ps on its global routes; on run
r49's they read 41.0 ps and 41.7 ps.

2 Layout
========

The stages are listed below, setup at SS and hold at FF from each
stage's own timing.

==============  =========================================================
Stage           r49
==============  =========================================================
Placement       run r48's database: setup -8.2 ps (estimate), 58%
Clock tree      setup -0.05 ps, 10,512 hold buffers, 353 gate copies,
                216 buffers on scan_en's branches
Global route    +0.43 / +9.91 ps, 0 overflow, 1,145 hold buffers at
                this stage
Detailed route  0 violations, 1 h 35 min at 14 threads, 47.7 GB peak
ECO, swaps      +4.76 / -4.47 ps routed; 35 cells to SLVT for setup, 2
                drivers to SLVT for slew, 14 cells to RVT for hold at FF
                and 15 at SS; +21.06 ps setup, +2.01 ps hold at both
                corners, no pin over the slew limit
Final           62%, design area 35,771 um2
==============  =========================================================

The ECO stage ran four times on this routed database. The first two
stopped in its hold swaps: an output port, scan_out[16], was among the
hold ends, and get_pins did not find it by name. The stage now keeps
such an end as the object (commit c819a1a). The third ran to the end,
with hold swaps at FF alone, and a probe of its final files read eight
scan paths of u_refgen under 0 at SS (the worst -3.8 ps,
u_refgen/chain[2448] to u_refgen/g_slot[1].g_group[3].left_sample[17]
SI), which the stage had not read. The stage now swaps at both corners
before it judges whether new routing is needed, and the fourth run
made this layout. With every figure met, the repair with new routing
did not run.

In that session report_worst_slack read -417.28 ps of setup after the
SLVT swaps, while a path search of the same session read +21.06 ps.
The worst vertex was u_sched/up_beat[5] SI, whose one path reads
+869.8 ps: the figure is the session's stale worst-slack record, not
a path, and it was gone after the hold swaps. The stage's decisions
read path searches, not that record.

3 Sign-off
==========

kiln_mip was judged first, on its layout of run r46 and the scripts of
commit 583c6f4, then the top on commit c819a1a, each with --record:

.. code-block:: text

   SIGNOFF PASS kiln_mip: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS kiln_rmd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's first sign-off run on this layout was stopped after its
electrical check, which failed only because signoff/pending still held
the row of run r48's SE slew: the row and the one of run r48's hold
were removed and the run started again. A run before that, on the
ECO stage's third attempt, was stopped when the stage's SS hold misses
were found. The top's figures are listed below beside run r48's.

======================  ===================  ===================
Figure                  r48                  r49
======================  ===================  ===================
Setup, SS               +15.82 ps            +21.06 ps
Hold, FF                -4.61 ps (1 end)     +2.01 ps
Hold, SS                +0.33 ps             +2.24 ps
Hold, TT                n/a                  +0.88 ps
SE pins over 320 ps     203                  0
Clock pin slew, TT      46.5 ps              56.2 ps
Port skew               13.8 ps              19.0 ps
Power, peak window      103.0 mW             103.0 mW
IR, VDD / VSS / MIP     1.37 / 1.79 / 0.70%  1.37 / 1.79 / 0.70%
Wire length             907,549 um           905,834 um
======================  ===================  ===================

The worst hold, at TT, is a scan path inside u_refgen
(g_slot[0].g_group[1].left_sample[20] to
g_slot[0].g_group[0].top_sample[0] SI). The ECO stage judges hold at
FF and SS only.

4 Own checks
============

The project's own checks ran as make final-checks on the final files:

======================  ===================  ===================
Check                   r48                  r49
======================  ===================  ===================
Scan shift, reset,      pass                 pass
four-state, power
cycle, clamps
Flat timing             fail: setup -2.1 ps  pass: setup +21.1 ps
                        at SS, hold -4.6 ps  at SS, hold +2.2 ps
                        at FF                at SS and +2.0 ps at
                                             FF, every mode
Clock skew, SS          95.2 ps              76.5 ps
Insertion, SS           401.9 ps             359.0 ps (fail)
Skew, insertion, FF     80.3, 304.8 ps       54.7, 260.0 ps
SLVT share              17.3%                17.1%
Placed utilization      58.33%               58.33% (fail, the same
                                             placement)
Final utilization       61.89%               61.89%
======================  ===================  ===================

Over both levels the earliest sinks at SS are kiln_mip's upsampler
registers (282.5 ps, early) and the latest kiln_mip's boundary
registers (359.0 ps, late); the top's registers lie from 296.1 to
358.1 ps, inside that window. The flat setup path of run r48, from
u_array/queue_read[1] into u_mip/upsampler/write_data[68], was late
because its launching register was among the top's latest.

5 Hand-off
==========

make handoff-check with SESSIONS=2 rebuilt both levels' hand-off views
from the final databases (kiln_mip's unchanged) and read each back, and
every item passed. The integration notes, sections 4.1, 10 and 13, now
give run r49's clock arrivals, chain lengths and read-back figures.

6 Commands
==========

The top's stages ran by make from the tree stage, on run r48's placed
database, with kiln_mip held at its databases of run r46::

   make -o build/kiln_mip/floorplan.odb -o build/kiln_mip/eco.odb kiln_rmd-gds

The ECO stage ran four times by the same command, on the same routed
database, after each change to eco.tcl. The sign-off command ran at each level with
--record, the own checks as make final-checks and the hand-off as make
handoff-check, each with the same -o flags.

7 Not checked
=============

* The steps of make signoff ran one at a time, not as one make signoff
  from a clean checkout, and the top started from run r48's placed
  database rather than from synthesis.
* The first tree change alone (commit 583c6f4) was not taken past
  global routing, so its routed skew is not known.
* The ECO stage's repair with new routing did not run in this layout,
  so its route on the top is still not shown to finish.
* The tree's figures at the tree stage and the probes of section 1 are
  estimates from placement and global routing; only the own checks of
  section 4 read the routed clock.
