=========================================
r06 Top level placed with kiln_mip's tree
=========================================

This run (commit b72998e) used the RTL after the reference-unit timing work
and kiln_mip's views written from its new clock-tree stage, with the
partition's clock pin given the plan's early tap (150 ps ahead of the top's
ideal leaves) until the top's tree exists. The top netlist holds 103,555
cells (7,729 buffers, 20,164 flops, 22.7% SLVT). Placement closed with::

   Design area 31441 um^2 54% utilization.
   worst slack max 13.09
   tns max 0.00

The worst endpoints are a scan output, the projection fill of kiln_refgen
and the matrix credit of kiln_sched::

   scan_out[11] (output)                  470.00  456.91   13.09 (MET)
   u_refgen/g_projection[10].pair[16]     945.03  917.06   27.98 (MET)
   u_sched/mip_credit[3]                  946.86  916.39   30.47 (MET)

The following table compares the run with r05.

==========================  ===============  ===============
Figure                      r05              r06
==========================  ===============  ===============
Worst setup slack (ps)      -202.5           +13.1
Total negative slack (ns)   -7.75            0
Utilization                 55%              54%
Outline (um)                340.7 x 170.4    340.7 x 170.4
==========================  ===============  ===============

Three slew limits are missed after repair, two on nets of kiln_regs (348
and 342 ps against 320 ps) and one by 0.3 ps. The clock tree of the top,
hold, routing and the sign-off timing with extracted parasitics are not
run. kiln_mip's own tree, from which its views come, misses its targets::

   kiln_mip worst setup slack after its tree: -272.0 ps (wt_rdata outputs)
   skew at its registers: 218 ps (146 ps at the clock gates, 365 ps behind them)

The outputs miss because the read select of the weight multiplexer drives
256 loads from a flop behind the late gated branch. Both are work for the
clock-tree stage. The same commit passed CI in a
fresh clone (make ci), including the early constraint checks and the
floorplan check on both placed databases.
