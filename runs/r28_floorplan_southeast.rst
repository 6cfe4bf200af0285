=======================================================
r28  The empty southeast corner and the refgen channel
=======================================================

A reading of the top's routed layout, no new run. The layout picture of
run r21 shows no cells in the southeast corner beside kiln_mip (x 273 to
340 um, y 0 to 45 um), while the channel between the neighbor macros and
kiln_mip (x 90 to 145 um, y 0 to 80 um) is the most crowded part of the
die. The wiring of run r23's routed database (the layout of runs r21 and
r22 with 90 more buffers) was summed per 10 um tile and layer from its
DEF, and the cells of the placed database (run r22) were counted by unit
in three windows.

The table below gives the routed wire of each window as a share of its
tracks (M2 and M3 at 36 nm pitch, M4 and M5 at 48 nm, M6 and M7 at
64 nm), as the mean over its tiles.

==============================  =====  =====  =====  =====  =====  =====
Window                          M2     M3     M4     M5     M6     M7
==============================  =====  =====  =====  =====  =====  =====
Channel, x 90-140, y 10-70      24%    54%    42%    39%    13%    3%
East, x 280-330, y 50-70        16%    34%    10%    5%     0%     0%
Southeast, x 280-330, y 0-40    3%     4%     1%     0%     0%     0%
==============================  =====  =====  =====  =====  =====  =====

The cells in each window, by unit, are listed below.

==============================  ==============  ===============================
Window                          Cell area       Units (um2)
==============================  ==============  ===============================
Channel, x 90-145, y 0-80       1,946 of 4,400  u_refgen 1,866, u_nbrmem 11,
                                                buffers and the rest 69
Southeast, x 275-340, y 0-45    247 of 2,925    u_sorter 216, u_array 28
East, x 275-340, y 45-75        997 of 1,950    u_array 359, u_sorter 302,
                                                u_candout 249, u_satd 54
==============================  ==============  ===============================

The channel holds u_refgen and nothing else of weight. The reference
generator reads the two neighbor macros, whose pins face east into the
channel, writes kiln_mip's boundary inputs, which enter on kiln_mip's
north edge (898 of its 905 pins; the other seven are on its west edge),
and sends the 129-sample window north to the array, so its wires cross
the channel on M3 to M5 and leave it through the band between kiln_mip's
north edge (y 72.6 um) and the source macros (y 86.4 um). The southeast
corner has no pin: kiln_mip has none on its east or south edge, and the
candidate pins are on the east edge between y 85 and 91 um. Nothing that the
placer places is pulled there, and at a target density of 0.62 the
sorter, the candidate output and the array's east end fit north of it,
beside the pins and the array.

Moving logic into the southeast corner would not take wire out of the
channel. The only unit there is u_refgen, whose connections are all on
the channel's sides, and every unit that could move to the corner
(u_sorter, u_candout) would only lengthen its own nets to the east pins.
A placement blockage over the corner would change nothing, since no cell
is there. The channel routes with its densest tile at 73% on M4 and 72%
on M5 (x 130 to 140 um, y 50 to 60 um), and detailed routing converged
to no violation in runs r21 and r22, so no change is made. Note that the
rate change of design review R15 adds about 4,300 cells to u_refgen (a
third reference slot and its selects, about 770 um2 by the estimate of
the microarchitecture), which would raise the channel's cell density
from 44% to about 62%, the placer's target density. Part of u_refgen
will then spread north of kiln_mip or into the band above it, so the
channel and the band are to be read again at the global routing of the
first run with that RTL.
