=================================
r02 kiln_mip through placement
=================================

kiln_mip was taken from its first netlist (r01) through the project's
floorplan, scan, power grid and placement stages (commit 20d1e2d). The
outline is 124.956 um wide, with the three weight macros in a row along
its south edge, and 72.63 um high, the height that its cells need at 50%
density beside the macros.

The placement log closes with::

   Design area 6935 um^2 77% utilization.
   worst slack max 47.65
   tns max 0.00

The worst path runs from the input up_buf, with its 400 ps budget, to
upsampler/odd_left_select[4]. There were no slew or capacitance misses.
Scan put 1,551 and 1,552 flops on the partition's two chains.

Utilization (cells, taps and macros over the core) is 76.7%, above the
54% of the specification, because the partition's outline is set by the
width of its macro row and the top's floorplan, not by a utilization
target. The clock tree, routing and the views from a routed database are
not run yet.
