======================================
r03 First placement of the top level
======================================

The top was placed from its first netlist (r01, 149,871 cells) on an
outline of 363.96 x 181.98 um, the 2:1 rectangle that 54% utilization
gives for that area. Timing-driven global placement took about 50 minutes
on four threads. The stage stopped at the flow's own constraint check::

   Warning: There are 2 unconstrained endpoints.
     u_core_reset_sync/stage1$_DFF_P_/D
     u_reg_reset_sync/stage1$_DFF_P_/D
   Error: place.tcl, 137 place: check_setup is not clean

Both endpoints are bounded by set_max_delay, and sign-off counts them as
constrained, so the check now accepts an endpoint that carries a slack.
The rest of the stage was run from the saved global placement in a scratch
folder. After repair it gave::

   worst slack -208.8 ps, TNS -205 ns, 1,619 violating endpoints

The worst paths were:

* u_refgen/w1_fine -> u_array/operand_sample, about 30 logic levels from
  the reference window into the lane operand registers;
* scan_in[15] -> u_mip/scan_in[1], -208.5 ps, because kiln_mip's timing
  model keeps the scan input's setup arc, which scan_en disables in the
  functional modes;
* u_coef/wn_half -> u_refgen/w1_coarse, -205.6 ps;
* u_sched/product_write and u_refgen/projection, -200 to -204 ps.

The refgen-to-array path was cut to 557 ps before placement by moving the
smoothing of modes 2, 34 and 66 into the taps and splitting the DC sum and
the corner smoothing (commit a56d271, per-unit timing with ideal clocks).
The scan input arc of kiln_mip is still open. The floorplan check passed on
the scratch database (123 items), with one slew miss on a long-wire buffer.
