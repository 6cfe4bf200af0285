==========================================
r26  A rerouting ECO on kiln_mip converges
==========================================

The ECO stage was run with ECO_REROUTE=1 on kiln_mip's routed database of
run r22 (commit 3c404b1, 4 threads). Its edit session reads the routed
parasitics (extract.tcl), swaps cells to SLVT, opens incremental global
routing, repairs slew, setup and hold, places the new and resized cells
and clears the wires of their nets. It then closes incremental global
routing and writes eco_unrouted.odb. A second session (eco_route.tcl)
routes that database, repairs antennas, writes eco.odb and extracts it
again. The repair was the stage's own:

* 55 SLVT swaps (setup -16.68 ps before them)
* repair_design at a 10% margin: 11 slew misses, 5 cells resized, 8 buffers on 6 nets
* no setup repair
* hold repair to 10 ps: 68 ends, 61 hold buffers (RSZ-0064, some ends left)

So 74 cells were new, resized or moved, and 145 nets lost their wires.

1 Cause
=======

The slew-stage trial of run r22 (376 nets cleared) first stopped with
DRT-1231 and then ended at 2,865 violations after 64 passes. The stage
was already using global_route -start_incremental and -end_incremental.
Probes on the same database showed that the guides were not at fault. A
start and end with no edit between them changed no net's guides. After
this run's repair, 137 nets had new guides (69 new nets, 68 changed) and
none of them belonged to an untouched net.

The DRT-1231 is a property of the routed database and does not come
from the repair. The same pin stopped the router when only three
unrelated nets had been cleared and nothing else was changed:

    [ERROR DRT-1231] Pin boundary/pv_data\[15\]$_DFF_P_/SE does not have access point

The fault was in the retry. A second detailed_route in the session that
stopped does not read the database again (no DRT-0149 or DRT-0150 lines).
It starts from the stopped pass with that pass's 342 markers, so any
wires cleared in between are not seen. In a probe of this repair, that
retry ended its first pass at 784 violations and its second at 488.

2 Fix
=====

Routing now runs in a session of its own. When DRT-1231 names a pin,
eco_route.tcl writes the pin's net to eco_access_nets.txt and ends with
status 3. make then starts a new session, which clears that net's wires
before it routes. No routing is done in the edit session, so the top's
router will not have that session's memory beside it. slew.tcl ends the
same way. eco_lock_unchanged now returns the cells that it locked, so the
tap cells, which have been locked since the clock tree, are no longer
unlocked. The top's guides in the ECO now keep grt.tcl's 25% reserve on
M2 to M7, where the script used to keep 25% on M2 only.

3 Results
=========

The router's passes in this run and in kiln_mip's route from global
routing (run r22) are compared below. Both ran at 4 threads.

=======================  ======================  =========================
Item                     Route stage, run r22    ECO reroute, run r26
=======================  ======================  =========================
Nets routed              every net               145 (+1 after DRT-1231)
Violations by pass       7,395, 1,911, 1,610,    442, 146, 138, 31, 0
                         195, 81, 21, 16, 13,
                         13, 0
Passes                   10                      5
Router time              1 h 10 min 39 s         20 min 39 s, and 10 min
                                                 in the session that
                                                 stopped on DRT-1231
Router peak memory       7.9 GB                  7.36 GB
Antenna violations       0                       0
=======================  ======================  =========================

The whole stage took 34 min 05 s with a peak of 7.54 GB. The timing
figures below use extract.tcl's parasitics at SS (setup) and FF (hold).
The first column is route.odb, the second is run r22's eco.odb (swaps
only, read from its final stage) and the third is this run's eco.odb.

==========================  ==========  ===========  =============
Item                        route.odb   r22 eco.odb  r26 eco.odb
==========================  ==========  ===========  =============
Setup WNS (ps)              -16.68      +16.38       +16.82
Setup TNS (ps)              -58.98      0            0
Hold WNS (ps)               +7.55       +7.55        +4.59
Slew and load misses        --          0            0
==========================  ==========  ===========  =============

The router's report and check_antennas found nothing. The final stage
and the GDS were made from this eco.odb, and sign-off was run on them
with --only routing,antenna,drc,lvs (SIGNOFF PARTIAL, 3 passed):

    PASS  lvs          7 of 7 items passed, 27 s
    PASS  routing      5 of 5 items passed, 116 s
    PASS  drc          3 of 3 items passed, 173 s
    N/A   antenna      the kit has no antenna rules

The drc check ran on 36 of the die's 104 windows, as it does by default.
Sign-off's slack and electrical checks were run on the same files. The
electrical check passes. The slack check fails at FF in both modes, on
the path whose hold slack the stage read as +4.59 ps:

    fail hold/func/FF: -0.000787 ns (at least 0), wt_we to weights/weight_macro[2].weight_ram/u_macro/we_in; 1 of 7165 endpoints miss

Sign-off read +20.4 ps of setup on these files. Run r22's files pass
hold at +3.7 ps, so this repair's result is not adopted.

4 Open points
=============

Hold fell from +7.55 to +4.59 ps in the stage's timing, and to -0.8 ps
in sign-off's, on wt_we into weights/weight_macro[2]'s macro through
weights/hold1665 and weights/hold1455. Those cells and input876 have the
same masters and places as in run r22. The last net, weights/net1453,
drove the we_in pins of all three weight macros. repair_design split it
for slew with weights/wire3395 (BUFx3) and
weights/weight_macro[0].weight_ram/load_slew3394, which now drive
macros 1 and 0, so hold1455 drives macro 2 alone and its path is
faster. Hold repair to 10 ps came after that split and left some ends
(RSZ-0064). It timed the split nets by estimate. The routing converges,
but the repair needs a larger hold margin, or hold repair after routing,
before the ECO stage with rerouting can join the flow.

The first pass still covers the whole die. It takes about 8 minutes, as
long as in a route from global routing, and track assignment runs on
every guide. The saving comes from the passes that follow. Every ECO
reroute of kiln_mip also stops once on DRT-1231 at the same pin, which
costs about 10 minutes.

The 2,865 violations of run r22's trial are put down to the in-session
retry from what the probes showed. That trial (a 280 ps slew limit on a
constraints copy) was not repeated. The stop on violations left after routing
was not reached in this run, since the router ended at 0. The slew stage itself was not run,
because kiln_mip has no slew misses at the specification's limit. The
top was not rerouted here, since its router needs 41 to 47 GB.
