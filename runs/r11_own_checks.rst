==================================================
r11  Own checks on placed files and damaged copies
==================================================

The project's own checks were written and run on netlists and databases
written from the placed levels (the top's placed databases of runs r06 and r09 and
kiln_mip's clock-tree and routed databases), because the top has no final
files yet. Each was also run on damaged copies, made in the build folder,
to see it fail. None has run on the final files of both levels.

1 Results on the placed files
=============================

The results are listed below.

=================  ==================================================================  =======
Check              Result                                                              Time
=================  ==================================================================  =======
scan_shift.py      17 chains: 1,434 or 1,435 flops on chains 0 to 13, 1,551 and        24 min
                   1,552 through kiln_mip, 82 on reg_clk; lengths add up to the
                   23,185 and 82 scan flops of each clock
reset_xcheck.py    src_ready, cand_valid and reg_ack known from the third edge of      42 s
                   reset, low in reset, idle values after it
xprop_check.py     36 of 36 angular records match the model with every kiln_mip        4 min
                   output unknown; no unknown past any of 436 clamps
check_clamps.sh    436 crossing nets, each to one clamp enabled from                   2 s
                   pwr_mip_iso_n; the UPF's isolation names exactly those clamps
flat_timing.tcl    runs on stand-ins and fails there (a plain tree on the top)         9 min
clock_skew.tcl     runs on stand-ins and fails there (the same tree)                   2.5 min
cell_share.tcl     17.6% SLVT and 54.41% utilization on the top's placed database      3 s
=================  ==================================================================  =======

The four-state run starts flip-flops at 0. From an unknown start,
src_ready and cand_valid turn unknown at cycle 1,518 of traffic, through
registers without reset (the scheduler's block_mip_beats) whose next-state
logic in the netlist passes an unknown where the RTL gives 0 from any
definite value.

2 Damaged inputs
================

Every damaged input below made its check exit with a failure.

=================  ==========================================================================
Check              Damaged input and message
=================  ==========================================================================
scan_shift.py      one SI tied to 0 (chain 5: pattern not found); one flop bypassed (clk: chains
                   hold 23,184 flops, netlists have 23,185); one SI left open (chain 16: pattern
                   not found, output unknown throughout)
reset_xcheck.py    reset input of reg_ack's flop tied off (unknown in 48 samples); src_ready's
                   flop fed ahead of its reset gate (unknown at edge 3, high in reset)
xprop_check.py     one weight clamp's enable tied high (unknown value past a clamp at cycle 1)
check_clamps.sh    a buffer between kiln_mip and a clamp; a clamp bypassed; a clamp enable from a
                   tie cell; a clamp output fed back into kiln_mip; the UPF without one clamp,
                   with high sense, or with a retention command
flat_timing.tcl    kiln_mip's SPEF missing or swapped for the top's; a netlist without kiln_mip
clock_skew.tcl     limits loosened to 200 and 700 ps (FF passes, SS fails on 263.8 ps of skew)
cell_share.tcl     one SLVT swap over 35% (35.001%); utilization window 54.5 to 55.0%
=================  ==========================================================================

Missing files, a truncated netlist and a simulator time-out also fail
each simulation check.
