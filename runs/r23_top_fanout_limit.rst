=================================================
r23  The top with a fanout limit at global routing
=================================================

An experiment, reverted. Commit 3624d8e set a fanout limit of 64 on the
top before the global-routing stage's repair_design, so as to split
u_satd/u_source/net5200 (107 loads, 365 ps of routed slew in run r22)
and the other 74 nets of more than 64 loads. The top was taken from run
r22's clock-tree database through global routing, detailed routing, the
ECO and the final stage with that commit's scripts, on the machine of
run r22.

=====================================  ==================  ==================
Item                                   Run r22             Run r23
=====================================  ==================  ==================
Global routing: repair_design          7 slew misses       7 slew, 75 fanout
                                                           misses; 90 buffers
                                                           in 82 nets
Global routing: setup SS, hold FF      -5.06, +9.71 ps     +0.32, +9.51 ps
Hold buffers (two repairs)             --                  979, then 143
Slew misses at the end of the stage    0                   2,233, up to 426 ps
Detailed routing passes, time          10, 1 h 25 min      12, 1 h 15 min
Wire, vias                             812,444 um,         813,816 um,
                                       1,242,189           1,243,582
ECO: routed setup before swaps         -3.64 ps            -21.21 ps
ECO: cells swapped to SLVT             62                  307
Final: setup SS, hold FF (own timing)  +20.79, +2.43 ps    +16.76, +3.50 ps
Final: slew misses (own report)        55                  2,240, up to 440 ps
=====================================  ==================  ==================

repair_design met the limit with BUFx2_ASAP7_75t_L buffers that each
drive 64 loads (u_ingest/fanout19296, u_refgen/fanout19281 and the
like), and did not repair the slew of the nets that it had made: 416 to
440 ps routed. So the limit traded one net over the slew limit for some
2,200 pins, and commit 153350e reverts it. A split of those nets needs
buffers strong enough for their loads, or a second slew repair after
the fanout repair; neither has been tried. The sign-off run on these
files was stopped after a minute, since the flow's own reports already
showed the slew misses, and no own check was run on them.

The ECO's own timing after its 307 swaps read -405.07 ps (worst of SS
and FF) in its session, while the final stage, with a fresh extraction,
read +16.76 ps; the swapped cells' parasitics are stale in the ECO
session once replace_cell has run, so its figure after the swaps is not
a measure of the database (as before, only the final stage's is).
