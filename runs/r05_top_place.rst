=====================================
r05 Top level placed after r04
=====================================

The top was taken through floorplan, scan, power grid and placement from
the netlist of r04 (commit 00cffcc, 103,648 cells), with kiln_mip's views
written from its placed database (r02). The floorplan stage gave::

   floorplan: cells 15664 um2, macros 15416 um2, outline 340.740 x 170.370 um

and placement closed with::

   Design area 31534 um^2 55% utilization.
   worst slack max -202.48
   tns max -7748.22

The worst endpoints were at kiln_mip's inputs and in the DC sum of
kiln_refgen::

   u_mip/scan_in[1] (kiln_mip)     243.35  445.60 -202.25 (VIOLATED)
   u_mip/up_buf (kiln_mip)         -74.01   74.91 -148.92 (VIOLATED)
   u_mip/scan_in[0] (kiln_mip)     318.66  459.60 -140.94 (VIOLATED)
   u_mip/wt_we (kiln_mip)           16.68  148.74 -132.07 (VIOLATED)
   u_refgen/chunk_sum[11]$_DFF_P_/D  946.05 1055.03 -108.98 (VIOLATED)

The path to u_mip/up_buf shows the cause at the partition edge::

   970.00 ^ u_mip/clk (kiln_mip)
  -545.42  424.58   macro clock tree delay
  -498.59  -74.01   library setup time

kiln_mip's views were written from a database without a clock tree, and
write_timing_model took the delay of the unbuffered clock net (545 ps) as
the partition's insertion. The fix (commit b72998e) builds kiln_mip's
clock tree as its own stage, writes the views from it without a driving
cell, and gives kiln_mip's clock pin the plan's early tap (150 ps ahead of
the top's leaves) until the top's tree exists. The DC sum was split into
three registered steps in commit a56d271, after this netlist was made.

The layout picture of this run is kiln_rmd_place_r05.png. The floorplan
keeps the macro positions of the first 262 x 131 um estimate, so the region
east of the array is wider than the plan's. The partition's clock tree
built for the fix has 146 ps to its clock gates and 365 ps behind them,
218 ps of skew against the 80 ps target, because the tree builder does not
balance gated branches.
