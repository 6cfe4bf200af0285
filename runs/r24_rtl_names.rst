=================================================
r24  Register names through synthesis, rtl check
=================================================

Sign-off's rtl check compares the final netlist with the RTL register by
register, and pairs the registers by name. On the top's final files of
run r22 it failed::

   FAIL  rtl          4 of 6 items passed, 1820 s
         fail registers: 3511 of 19336 registers' next states differ from
         the RTL: u_array.lane_sum[1][0], u_array.lane_sum[1][10], ...
         fail macros: 9 of 1173 macro inputs differ from the RTL:
         u_srcmem.g_macro[3].u_sram.u_macro/ce_in, ...
         note: 950 registers of the RTL have no partner: ...
         note: 954 registers of the final netlist have no partner: ...

The record of run r22 and the pending list give 162 differing registers.
The log of that run, which is the only output kept, reads 3,511 as above.

Both levels were synthesized again from commit ce20e2c with the changes
below, taken through the floorplan and scan stages at three threads, and
checked with ``signoff run ... --only rtl -j 3`` on a copy of each
level's configuration whose database is the scan stage's. Sign-off took
that database without complaint. Nothing after the scan stage was run.

1 Causes and fixes
==================

Three causes were found, one after the other, and one fix had a side
effect that a fourth change removes. Every change is to the synthesis
settings. No RTL was changed.

Synthesis turned every unpacked array into a memory, and its memory
passes merged the write ports into wider words before mapping them to
flops. lane_sum, eight entries of 21 bits, became two words of 84, so
the flop named lane_sum[1][0] held lane 4's bit 0 (input
product_sum[63]), while the RTL's lane_sum[1][0] is lane 1's. The
written arrays of u_array, u_satd, u_satd.u_xform, u_sched and u_refgen
were all paired wrong in this way, and kiln_mip's quad_total likewise.
The fix is a step in ORFS's canonicalize hook (SYNTH_CANONICALIZE_TCL,
flow/scripts/synth_memories.tcl) that maps every array to one flop
word per entry before the memory passes run. The memory_map step is the
one the check itself uses, so both sides name the flops alike.

With the names paired, every register's next state was proved or left
undecided, but the check's random runs found 55 output differences, all
in cycle 0. The 123 points behind them were flops that a neighbor module
only ever loads with a constant zero: the padding bits 15:10 of each
neighbor sample slot in u_nbrmem.write_data, the reserved record bits 19
and 63:58 in u_candout, and the top three cost bits in u_sorter's queue.
The check flattens the RTL, so it propagates those constants and drops
the flops, while the hierarchical netlist kept them with a random start
state. SYNTH_OPT_HIER, a stock ORFS setting, propagates constants across
module boundaries, and synthesis now drops those flops as well.

The third cause showed after that change: 88 registers differed, all
behind 42 flops of u_coef with generated names (u_coef._5712_ and the
like) against 20 RTL registers without a partner (u_coef.s3_taps_a,
s2_product_b and others). Synthesis had folded the registers behind
u_coef's case tables into the tables' read ports, and mapped them again
without a name. The hook now maps the case tables too, before that fold.

That netlist passed the check, but the pass across boundaries had also
cut the unread data bits 127:80 of the four source macros at their
wrappers' read ports, and each wrapper drove those ports from a tie cell
through 48 buffers that nothing reads (192 buffers). The hook therefore
dissolves the SRAM wrappers into their parents before that pass, and
hides the wrappers' port names so that u_nbrmem.write_data keeps its
own. The macros are now named u_srcmem/g_macro[0].u_sram.u_macro and the
like (u_srcmem/g_macro[0].u_sram/u_macro before). No flow script or
check looks them up by name.

2 Results
=========

The check's result at each step is listed below.

==================================  ================  =====================
Netlist                             rtl check         Points not proved
==================================  ================  =====================
r22 final files (commit ddc1614)    fail, 1820 s      3,511 registers
                                                      differ, 9 macro inputs
Arrays mapped by entry              fail, 702 s       123 undecided, 55
                                                      random differences
Constants across boundaries         fail, 449 s       88 registers differ,
                                                      20 and 42 unpaired
Case tables mapped too (3397b70)    pass, 396 s       54 undecided, no
                                                      random difference
Wrappers dissolved (9a5b596)        pass, 464 s       54 undecided, no
                                                      random difference
kiln_mip, r22 final files           pass, 500 s       none
kiln_mip, commit 3397b70            pass, 20 s        none
kiln_mip, commit 9a5b596            pass, 20 s        none
==================================  ================  =====================

The run on the final commit reads::

   PASS  rtl          7 of 7 items passed, 464 s
         note: not a full proof: 54 of 61705 compare points rest on
         20000 random cycles (u_candout.cand_data[45], ...)

The 54 undecided points are the top three cost bits of u_sorter's
best_key and emit_key entries and of u_candout's record slots and output
register (record bits 47:45). Each is loaded only with zero or with
another of these bits, so it is zero in every state after the first
load. Neither side can drop it, and the proof stops at its effort limit.
The random runs found no difference. One RTL register,
u_refgen.dc_sum[16], has no partner, because no result bit reads it and
synthesis removes it.

The synthesis figures are listed below, from synth_stat.txt.

==============================  ====================  ====================
Netlist                         kiln_rmd              kiln_mip
==============================  ====================  ====================
r22 (commit ddc1614)            103,749 cells,        12,511 cells,
                                20,428.0 um2          6,468.6 um2
Arrays mapped by entry          105,234, 20,549.8     12,449, 6,457.6
Constants across boundaries     104,967, 20,486.1     12,449, 6,457.6
Case tables mapped too          104,920, 20,465.6     12,449, 6,457.6
Wrappers dissolved              104,722, 20,451.3     12,449, 6,457.6
==============================  ====================  ====================

The top has 0.9% more cells and 0.1% more area. The flops are 19,989
(20,164 before), the difference being the constant and folded flops.
Most of the added area is in u_array (3,170.1 um2 against 2,998.1 um2).
A trial synthesis of u_array alone, with the first change and without,
gave the same logic size before technology mapping (28,802 generic cells
against 28,823), so the growth is ABC's response to a different
structure. The top's floorplan gives 53.9% utilization of the fixed
outline. kiln_mip's outline is still
computed from its cells, and it comes out one row lower, 124.956 x
72.36 um against 72.63 um, so its views and the top's placement of it
change when both levels are rebuilt.

3 Names the flow looks up
=========================

Only the entry index in the names of array flops changed. Every name that
a later stage or check searches for is unchanged in the new netlist: the
synchronizer stages (stage1 and stage2, which the placement stage chains
together and the floorplan check reads), the crossings of the top's
sign-off configuration, the clamp gates, the clock gates and u_mip. The
macros, whose names changed, are found by their masters. Every flop was
swapped to its scan twin. On the scan database of commit 9a5b596,
sign-off's crossings check passes 14 of 14 items and its equiv check
(the database against the synthesized netlist) 6 of 6, and kiln_mip's
equiv check 6 of 6.

Sign-off's structure check on that database now finds cand_data[19] and
cand_data[63:58] constant, since no register holds them. They are
reserved bits that read 0, and the top's configuration lists them. On
the old netlist that entry matches nothing, which the check fails, so
the entry and the new synthesis must land together. On a
scan database the check also finds the unread scan inputs and the open
SI pins that the placement stage stitches, on the old netlist as on the
new one.

4 Not run
=========

The new netlists were not placed, routed or simulated, and kiln_mip's
new outline was not taken into the top. The bench on the netlists
(gatesim), the full sign-off run and the project's own checks remain to
be run on final files built from them, and the pending row of the rtl
check stays until then.
