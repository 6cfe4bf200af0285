==========================================================
r22  Both levels rebuilt from the RTL, the top's sign-off run
==========================================================

The build folder of run r21 was gone on a new machine, so make rebuilt
both levels from synthesis: kiln_mip through its final views and GDS at
four threads, the top from its floorplan to its GDS at the thread counts
that the Makefile pins (eight for global routing and the final stage,
fourteen for detailed routing). The stages ran the scripts of commit
ddc1614, but for the ECO stage, which ran the script that commit 9572dd3
holds (the same SLVT swaps; the procedures moved into eco_common.tcl).

1 Repeats
=========

Each level came out as it did before, figure for figure:

================================  ===================  ===================
Item                              Earlier run          Run r22
================================  ===================  ===================
kiln_mip sign-off                 SIGNOFF PASS (r20)   SIGNOFF PASS, 27
kiln_mip setup (SS), hold (FF)    +18.353, +3.744 ps   +18.353, +3.744 ps
Top global routing                -5.06, +9.71 ps      -5.06, +9.71 ps
  (setup SS, hold FF)             (r20)
Top detailed routing              10 passes, 0 left,   10 passes, 0 left,
                                  812,444 um, 1,242,   812,444 um, 1,242,
                                  189 vias (r21)       189 vias
Top ECO                           62 swaps, +20.79 ps  62 swaps, +20.79 ps
Top final                         58%, 33,434 um2      58%, 33,434 um2
================================  ===================  ===================

runs/signoff.csv kept kiln_mip's rows unchanged under ``--record``. The
machine was faster: kiln_mip's detailed routing took 1 h 11 min at
four threads (2 h 53 min in run r20), and the top's 1 h 25 min at
fourteen (2 h 58 min in run r21), with a peak of 45.6 GB. The layout
pictures of runs r20 and r21 therefore stand for these databases.

2 The top's sign-off run
========================

``signoff run signoff/kiln_rmd.toml -j 10 --record`` on the final files,
with the configuration of commit 036cd06, took 31 minutes::

   SIGNOFF FAIL kiln_rmd (not signed off): 24 passed; failed: rtl, ir,
   record; open: clocks, electrical, goals; not applicable: frozen,
   antenna, rebuilt, faults

* pass: lock, placement, size, design, structure, bench, coverage,
  crossings (14 items, with the entries of commit 036cd06), equiv, grid,
  macros, lvs, parasitics, slack (54 items), corners, gatesim, power,
  exceptions, constrained, sdc, routing, drc, mutants, levels.
* ir failed only because its pending row had nothing left to cover: the
  static drop with the bumps as sources is 1.73% (12.1 mV) at its worst
  rail. The record row likewise. Both rows are gone.
* rtl (the first run in which it ended): 162 registers' next states
  differ from the RTL, 4 are undecided, 9 SRAM ce_in or we_in inputs
  differ, and 950 RTL and 954 netlist registers have no partner. equiv
  (final netlist against the synthesized one) and gatesim pass, so the
  difference lies between the RTL and synthesis as the check reads them.
  Part of it is register naming: synthesis packs unpacked arrays four
  entries to a word (u_array.lane_sum, eight 21-bit entries in the RTL,
  is two 84-bit words in the netlist), so registers paired by name are
  different bits. A synthesis with read_slang's --no-implicit-memories,
  taken to its floorplan database in a scratch copy and run through
  ``--only rtl``, left 77 registers differing, 119 undecided and 1,396
  RTL and 1,282 netlist registers unpartnered, since the arrays then
  become flat vectors (operand_coef[100] against operand_coef[31][6]); it
  is not adopted. The rest is not traced; listed in signoff/pending.
* open, electrical: the slew limit of 0.32 ns, 46 to 55 pins a corner,
  worst 0.3497 ns at SS and 0.3648 ns at FF. Every such pin is a load of
  u_satd/u_source/net5200, which the placement buffer place5200
  (BUFx10_ASAP7_75t_L) drives into 107 loads within 16.7 x 5.9 um. At
  global routing that net read 252 ps (no pin of the top over 272 ps,
  the repair's target); routed, 365 ps.
* open, clocks: clock-pin slew at TT 93.9 ps against 60 ps at 707 of
  20,164 pins; mean clk arrival 332.5 ps (SS), clock skew 97.2 ps, port
  skew 36.7 ps. A session of this machine at TT on the final database
  found all 707 pins on the 60 leaf nets of u_satd/u_xform's store
  elements (element_gate, 14 registers each, 61.0 to 93.9 ps), each
  driven directly by an ICGx4 clock gate: cts.tcl gives a gate of at most 16 sinks no subtree, which kept
  kiln_mip's clock slew under 60 ps (run r13) but not the top's. The
  14 registers of such an element lie in a box of up to 42 x 26 um.
* open, goals: 43.5 cycles per mode on blocks of one angular and one
  matrix mode (design review R15).

Figures (runs/signoff.csv): setup +7.8 ps (func, SS), hold +2.4 ps (FF),
power 105.0 mW (56.7 mW of it in the macros, whose power is an estimate),
124,201 timed endpoints, 812,444 um of wire, 57.85% utilization. Every
figure that involves an SRAM rests on typical-only views and is an
estimate.

3 The project's own checks on the final files
=============================================

===============  ======  =================================================
Check            Result  Figures
===============  ======  =================================================
flat_timing      fail    five sessions pass, shift at FF fails: 85 hold
                         misses, worst -8.5 ps; 84 from src_data and
                         src_type into D pins of scan flops in u_ingest,
                         one from scan_in into an SI pin. Setup +10.2 ps
                         (SS), func hold +2.4 ps (FF). No session now
                         fails on the three asynchronous inputs
                         (commit 78b120d)
clock_skew       fail    insertion 411.6 ps and skew 126.1 ps at SS,
                         300.2 ps and 100.3 ps at FF
check_clamps     pass
cell_share       pass
xprop_check      pass    with commit f082a5c (section 4)
reset_xcheck     pass
scan_shift       pass    every chain of both final netlists, 1,117 s
===============  ======  =================================================

The flat session's mean clk arrival at FF (236.7 ps) is within 2 ps of
sign-off's (234.9 ps), but the register that the constraints take as the
budgets' reference differs: sign-off's session took
u_satd/u_xform/store_row[1].store_column[4].stored[7], the flat one
u_satd/u_xform/small_sum[11], whose early arrival is 199.1 ps. The worst
end, src_data[143] into u_ingest/spare_data[143]/D, reads +10.5 ps of
hold in sign-off's shift run at FF and -8.5 ps flat. Why the pick
differs (sign-off loads every corner, the flat session one) has not been
traced.

4 The four-state run with kiln_mip unknown
==========================================

The check failed on a netlist written from the top's global-routing
database as it had on the final one in run r21: src_ready unknown from
cycle 1524. Traced back through a value dump: src_ready from u_ingest,
from u_nbrmem's grant, from u_refgen's state, from u_sched's cmd_ready,
from mip_done[1], from block_mip_beats[1], a register without a reset
that had been unknown since the first cycle. Its clear on accept is
written so that the gates read its own old value, so an unknown stays.
It had become unknown because the core reset was unknown in the first
cycle: the first stage of u_core_reset_sync went unknown at time 0,
when the bench set the clock from unknown to 0 while the stage's data
was still unknown, and the kit's flop table keeps the state on that
edge only with the data known. Nothing from kiln_mip was on the path.

Commit f082a5c gives the cell models of the check two rows, so that a
flop keeps its state on a clock that goes from unknown to 0 and on a
data change alone, as a flop does. The check then passed on that
netlist (3,158 cycles, 560 beats, 36 records) and on the final one, and
it failed with one clamp's enable tied high ('unknown value past a
clamp' from cycle 1).

5 A slew stage on a routed database (trial)
===========================================

flow/scripts/slew.tcl (commit 9572dd3) was tried on kiln_mip's routed
database in a scratch folder, with a constraints copy that set a slew
limit of 280 ps so as to make 59 misses. repair_design resized 107 cells
and put 90 buffers on 56 nets, hold repair 8 buffers, and 376 nets lost
their wires. The router stopped once with DRT-1231 on an untouched pin
(boundary/pv_data[15]$_DFF_P_/SE), whose net the stage then cleared and
routed again, and then ran all 64 passes down to 2,865 violations (1,389
shorts, 765 end-of-line keep-outs) spread over the block. The slew misses
were gone, but the routing is not usable, so the stage is not part of
the flow, and it now stops on any violation that the router leaves.
