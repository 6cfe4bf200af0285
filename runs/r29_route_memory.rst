==========================================
r29  Memory of detailed routing
==========================================

The top's detailed routing peaked at 40.6 GB in its first pass at 14
threads (run r23's log, DRT-0267) and at 41 to 47.8 GB in earlier runs,
on a 48 GB machine. kiln_mip's routing (run r22) peaked at 6.5 GB at
four threads. Per square micron of core the two agree within 10%
(kiln_mip 9,076 um2, the top 58,052 um2 less kiln_mip), so the figure
follows the routed area and not something peculiar to the top, such as
kiln_mip's abstract or the macros' pin access (5,707 access points at
the top, all planar).

The router's memory rises from 1.1 GB to 5.5 GB during kiln_mip's first
pass and stays there. To find what holds it, the first pass alone
(detailed_route -droute_end_iter 0) was run on kiln_mip's global-route
database of run r22 under /usr/bin/time, one change at a time. Every
trial ended with the same 7,395 violations, except the one without the
rail vias (7,354).

==========================================  ==============  ==========
Trial                                       Peak resident   Wall time
==========================================  ==============  ==========
4 threads, as the flow runs it              6.76 GB         10 min 55 s
8 threads                                   7.78 GB         5 min 50 s
4 threads, MALLOC_ARENA_MAX=2               6.66 GB         14 min 53 s
4 threads, no Liberty or constraints read   6.08 GB         10 min 35 s
4 threads, the M1 to M2 rail vias removed   5.45 GB         10 min 19 s
==========================================  ==============  ==========

Four more threads cost 1 GB, so worker state is about 0.25 GB a thread
and the thread count is a small part. The allocator's arenas change
nothing, so the memory is held, not fragmented. The timing libraries
take 0.6 GB throughout and do not grow. The largest single item found is
the power grid's via arrays between the M1 and M2 rails: pdngen joins
the two followpin rails of every row with cuts at their minimum pitch,
443,283 V1 cuts in kiln_mip and 4,487,462 in the top (DRT-0033, V1
shape region query size), which the router keeps as fixed shapes and
copies into every routing window. Without them the pass took 20% less.
The remaining 4.5 GB grows with the routed wires, at the same rate on
every trial, and was not traced further; the router prints nothing
about it. The option -bottom_routing_layer, which might have cut the
layers the router models, is refused by this version (DRT-0509), and
set_routing_layers already limits it to M2 to M7.

At the top's size the same shares give about 8 GB for the rail vias and
about 3.5 GB for its 14 threads. Two changes follow, neither of which
has been run on the top yet. The rail vias can stand at a cut pitch of a
few rows' width instead of the minimum, since the M1 and M2 rails carry
the same current side by side and the straps above join them every
5.4 um; this needs the IR drop and DRC checks of a full run. And the
top's routing can run at eight threads, which saves about 1.5 GB and,
on run r12's figures, little time per pass. Together they would bring
the top's peak from about 41 GB to about 31 GB. The figure is to be
recorded from the next full build's routing log.
