=====================================================
r13  kiln_mip with weight macro 2 facing west, trial
=====================================================

Run r10's one setup miss was the weight read out of macro 2, whose pins
faced east: its read data ran from the east edge to the 3:1 read mux,
74 um away beside macros 0 and 1, and on to the weight outputs on the north
edge. Commit 0489e66 turns macro 2 to R0 and puts it flush with the east
edge (x = 91.706 um), so that it faces the channel between macros 1 and 2.

The stages from the floorplan to global routing were run by ``make
kiln_mip-grt`` at four threads in a scratch copy of the working tree of that
commit, from the same synthesized netlist. Routing, views and sign-off have
not been run on it yet. The figures beside run r10's stages are listed
below (flow's own estimates from global routing).

===========================================  =============  =============
Item                                         Run r10        Run r13
===========================================  =============  =============
Setup after the clock tree (propagated)      +39.5 ps       +16.5 ps
Setup at global route, before repair         -84.4 ps       -5.4 ps
Setup at global route, after repair          -50.2 ps       +20.2 ps
Hold at global route, after repair           +0.16 ps       +0.55 ps
Overflow                                     0              0
Wire length                                  237,249 um     212,702 um
Cell area and utilization                    7,192 um2,     7,217 um2,
                                             80%            80%
===========================================  =============  =============

The worst setup paths at global routing are now register paths into macro
1 and the upsampler, and the worst output path is no longer among the
first ten. Hold at global routing is within 1 ps of its margin on both
runs; run r10's sign-off read +4.8 ps after routing.
