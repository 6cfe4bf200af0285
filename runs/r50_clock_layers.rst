=====================================================
r50 Clock nets on M6 and M7, ECO on kiln_mip's views
=====================================================

This run lays out the top again from run r49's tree stage, on run r48's
placed database (run r47's netlist, the RTL of commit f4c05c4), with the
top's clock nets held to M6 and M7, and judges the top. kiln_mip's
sources and the scripts that it runs did not change in any line that it
runs, and its layout is that of run r46.

1 Clock layers
==============

In run r49 the latest sink over both levels read 359.0 ps at SS against
350, and the trunk and distribution took 278 ps to the taps against a
budget of 200. Their nets routed on M4 and M5 (about 20 ohm/um), 10,100
of their 11,300 um of wire, and the 634 nets out of the clock gates
did the same. The router's clock layer range holds
only the clock nets that drive other tree cells, so the leaf nets into
the registers route as signals whatever that range is. The top's range
is now M6 to M7 (commit 3179521), at about 12 ohm/um.

The tree stage is unchanged and gave run r49's tree exactly. On that
tree the flat skew and insertion script was run on global-route
parasitics (the route written as SPEF), with the clock layers of both
runs and the router's slack updates off in both:

=====================================  ==============  ==============
Flat check, global-route parasitics    M4 to M7        M6 to M7
=====================================  ==============  ==============
Latest sink, SS                        403.3 ps        371.4 ps
Skew, SS                               86.1 ps         78.5 ps
Latest sink, FF                        299.8 ps        264.7 ps
Skew, FF                               66.7 ps         53.9 ps
Trunk end, SS                          115.6 ps        99.4 ps
Tap inputs, mean, SS                   332.3 ps        297.4 ps
=====================================  ==============  ==============

The first global route with the new range, with the router's slack
updates in its overflow iterations, was stopped after 45 minutes
without an end (run r49's took 4 minutes), while a call stack read it in
the slack update of the maze routing. Without slack updates (commit
3179521, top only) it ended in 71 s with no overflow. It dropped the
double spacing rule on eight trunk nets (clknet_node1, clknet_node12
and six more) to fit them; the routed database keeps the rule on them.
The stage's repair closed from -167.47 to +0.35 ps of setup, against
-35.31 to +0.43 ps in run r49, and inserted 1,276 hold buffers.

2 ECO and kiln_mip's views
==========================

The first sign-off of this layout failed its electrical check on one
pin: u_sched/_08179_/Y, an INVx1 that drives kiln_mip's up_beat[2],
read 326.2 ps of slew at SS against 320. The ECO stage had read
288.8 ps there, because it timed with kiln_mip's early views. With
kiln_mip's final views, which sign-off uses, the same session reads
326.2 ps. The top's ECO stages now time with the final views (commit
7ff698b), and the stage, run again on the same routed database, swapped
the driver to SLVT with the two of the first pass.

3 Layout
========

The stages are listed below, setup at SS and hold at FF from each
stage's own timing.

==============  ====================================  ====================================
Stage           r49                                   r50
==============  ====================================  ====================================
Clock tree      setup -0.05 ps, 10,512 hold buffers   the same tree and figures
Global route    +0.43 / +9.91 ps, 0 overflow, 1,145   +0.35 / +10.01 ps, 0 overflow, 1,276
                hold buffers                          hold buffers, 71 s without slack
                                                      updates
Detailed route  0 violations, 1 h 35 min at 14        0 violations, 1 h 17 min at 14
                threads, 47.7 GB peak                 threads, 47.8 GB peak; 40,441
                                                      violations after the first pass
ECO, swaps      35 setup, 2 slew, 29 hold swaps;      no setup or hold swaps, 3 slew
                +21.06 / +2.01 ps                     swaps; +18.86 / +2.75 ps
Final           62%, design area 35,771 um2           62%, design area 35,786 um2
==============  ====================================  ====================================

The ECO stage's report_worst_slack read -399.83 ps after the slew
swaps, while its path search read +18.86 ps, the stale record already
seen in run r49. The stage decides on path searches.

The tree nets of the final database have 10,036 um of wire on M6 and M7
and 798 um on M4 and M5, and the gate nets 20,589 um and 4,141 um. The
leaf nets have 204 um on M6.

4 Sign-off
==========

The top was judged with --record on commit 3179521 after the first ECO
pass, and on commit 7ff698b after the second. kiln_mip was not judged
again (section 7).

.. code-block:: text

   SIGNOFF FAIL kiln_rmd (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail slew/func/SS: 1 pins over; worst u_sched/_08179_/Y 0.3262 ns (at most 0.32)

   SIGNOFF PASS kiln_rmd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures of the second run are listed below beside run r49's.

======================  ===================  ===================
Figure                  r49                  r50
======================  ===================  ===================
Setup, SS               +21.06 ps            +18.86 ps
Setup, shift, SS        +610.2 ps            +604.9 ps
Hold, FF                +2.01 ps             +2.92 ps
Hold, SS                +2.24 ps             +2.97 ps
Hold, TT                +0.88 ps             +3.87 ps
Clock pin slew, TT      56.2 ps              55.3 ps
Port skew               19.0 ps              19.4 ps
Power, peak window      103.0 mW             103.0 mW
IR, VDD / VSS / MIP     1.37 / 1.79 / 0.70%  1.37 / 1.79 / 0.70%
Wire length             905,834 um           908,377 um
Wire on M6, M7          39,759 and 2,275 um  49,705 and 14,555 um
======================  ===================  ===================

5 Own checks and hand-off
=========================

The project's own checks ran as make final-checks on the final files of
the second ECO pass:

======================  ===================  ===================
Check                   r49                  r50
======================  ===================  ===================
Scan shift, reset,      pass                 pass
four-state, power
cycle, clamps
Flat timing             pass: setup +21.1    pass: setup +11.5
                        ps at SS, hold +2.2  ps at SS, hold +3.0
                        ps at SS and +2.0    ps at SS and +2.9
                        ps at FF             ps at FF, every mode
Clock skew, SS          76.5 ps              75.4 ps
Insertion, SS           359.0 ps (fail)      345.4 ps
Skew, insertion, FF     54.7, 260.0 ps       53.7, 246.5 ps
SLVT share              17.1%                17.1%
Placed utilization      58.33% (fail)        58.33% (fail, the same
                                             placement)
Final utilization       61.89%               61.92%
======================  ===================  ===================

Over both levels the earliest sinks at SS are kiln_mip's upsampler
registers (270.0 ps, early) and the latest kiln_mip's boundary
registers (345.4 ps, late); the top's registers lie from 283.0 to
343.0 ps, inside that window. The routed tree took the trunk's end from
92.9 to 85.9 ps, the taps' mean from 278.0 to 263.6 ps and kiln_mip's
pin from 172.9 to 160.4 ps. kiln_mip's latest register came 13.6 ps
earlier and the top's latest 15.1 ps.

The worst flat setup path, +11.5 ps, runs from u_array/queue_read[1],
launched at 324.7 ps, into u_mip/upsampler/write_data[77], captured at
287.3 ps, the path that failed in run r48. Within the top alone the
worst is +18.9 ps, as at sign-off.

make handoff-check with SESSIONS=2 rebuilt both levels' hand-off views
from the final databases (kiln_mip's unchanged) and read each back, and
every item passed. The top's OpenSTA sessions read +18.9 ps of setup at
SS and +2.9 ps of hold at FF, sign-off's figures.

6 Commands
==========

The top's stages ran by make from the tree stage, with kiln_mip held at
its databases of run r46 and the top at run r48's placement::

   make $(for s in floorplan scan pdn place cts grt route eco; do echo -n "-o build/kiln_mip/$s.odb "; done) \
        -o build/kiln_mip/views_early/done -o build/kiln_mip/views/done \
        -o build/kiln_mip/final/kiln_mip.odb \
        -o build/kiln_rmd/floorplan.odb -o build/kiln_rmd/scan.odb \
        -o build/kiln_rmd/pdn.odb -o build/kiln_rmd/place.odb kiln_rmd-gds

A first make, with -o for kiln_mip's floorplan and ECO databases alone,
started to rebuild kiln_mip's scan, power grid and placement databases
from the changed settings; it was stopped, and those files were put
back from run r49's build. The global route with slack updates was
stopped by hand, and make then ran the stage again with the commit
that turns them off. The ECO stage ran again on the routed database
with the same flags and -o for the top's tree, global-route and routed
databases. The sign-off
command ran with --record, the own checks as make final-checks and the
hand-off as make handoff-check, each with the same flags. The probes of
section 1 wrote the top's netlist and its global-route SPEF in a
session of their own and ran scripts/clock_skew.tcl on them.

7 Not checked
=============

* The steps of make signoff ran one at a time, not as one make signoff
  from a clean checkout, and the top started from run r48's placed
  database rather than from synthesis.
* kiln_mip was not judged again. Its files are those of run r46, which
  ended SIGNOFF PASS in run r49.
* The global route with slack updates was not run to its end, so
  whether it ends is not known.
* The tree stage estimates clock wires on M5, so its own figures do not
  show the new layers.
* The ECO stage's repair with new routing did not run in this layout.
