================================================
r19  Top: kiln_mip moved east, judged at global routing
================================================

An experiment on the window of run r18, in a scratch worktree of commit
e69185b with its own build folder, from the same synthesis netlist and
kiln_mip early views as run r17. Two lines differ from the commit, and
neither is committed:

* flow/scripts/floorplan.tcl: kiln_mip at x = 128.0 um in place of 108.0,
  which leaves 25.1 um between source macro 3 (east edge 102.88 um) and
  kiln_mip below y = 86.35 um, in place of 5.1 um;
* flow/scripts/place.tcl: the partial blockage moved with it, to
  x = 116 to 142 um, y = 72.6 to 92 um.

The floorplan, scan, power-grid and placement stages ran by their
command lines at fourteen threads. Both placed databases, the
experiment's and run r17's, were then routed globally by one script
(kept outside the repository) that sets the platform's 25% reserve on
M2 to M7, which the flow's own stage does not keep at the top, and calls
global_route -allow_congestion -congestion_iterations 10 with a
congestion report, at two threads. There is no clock tree in either, so
the figures compare the floorplans and are not those of a routed top.
The reports were counted with flow/scripts/drc_summary.py.

=====================================  ==================  ==================
Item                                   Run r17 placement   kiln_mip at 128 um
=====================================  ==================  ==================
Setup at SS after placement            -7.5 ps             +6.0 ps
TNS after placement                    -0.0075 ns          0
Utilization                            55%                 54%
Cells in the relief box                17.6%               16.1%
Global route: total overflow           803                 438
Global route: overflowed gcells        372                 438
Global route: wire length              1,041,822 um        1,000,377 um
Global route: run time                 6 min 56 s          3 min 28 s
=====================================  ==================  ==================

Where the overflow lies (10 um squares)::

   r17:   (100, 70) 86  (100, 80) 79  (100, 90) 52  (110, 60) 44  (110, 70) 36
   r19:   every one of the 438 gcells on two rows, y = 53.0 and 58.7 um,
          x = 127.7 to about 253 um

With kiln_mip at 108 um the overflow lies in and round the window, where
detailed routing stalls. With kiln_mip at 128 um none is left there; all
438 gcells belong to two register-port nets, u_regs/net8661 and
u_regs/net8665, that the global router left straight across kiln_mip,
whose gcells have no capacity (capacity 0, usage 1 in each). kiln_mip has
seven pins on its west edge on M4 near those rows; whether these nets
end on them and why the router did not go round in ten iterations was
not traced. The layout picture after placement was looked at and not
committed: the relief box shows as a thinned patch north of kiln_mip's
new northwest corner, and the logic fills the column west of kiln_mip.

The move looks like the cure for the window, but it has not been taken
into the flow: the two nets across kiln_mip need tracing first, and the
move has not been carried through the clock tree and global routing with
the flow's own stage.
