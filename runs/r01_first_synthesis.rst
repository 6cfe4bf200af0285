=====================================
r01 First synthesis of both levels
=====================================

Both levels were synthesized at full size from the first complete RTL
(commit 20d1e2d) with OpenROAD-flow-scripts at the WC corner, LVT, RVT and
SLVT cells, an empty adder map and -noabc. kiln_mip is synthesized on its
own, and the top with kiln_mip as a black box.

The following table compares the counts with the plan.

============  ===========  ============  ========  ========
Level         Plan cells   Synthesized   Flops     SLVT
============  ===========  ============  ========  ========
kiln_rmd      44,000       149,871       20,167    20.3%
kiln_mip      6,000        12,409        3,103     19.8%
============  ===========  ============  ========  ========

The top was over the specification's size bar (132,000 logic cells, 1.5
times its 88,000), with about 137,000 cells once buffers are left out. The
largest units in synth_stat.txt were::

   kiln_refgen$kiln_rmd.u_refgen                 49011
   kiln_array$kiln_rmd.u_array                   32156
   kiln_satd_xform$kiln_rmd.u_satd.u_xform       14897
   kiln_satd_srcbuf$kiln_rmd.u_satd.u_source     12478
   kiln_satd_beatq$kiln_rmd.u_satd.u_array_queue  8079

Two causes stood out. ASAP7 has no flip-flop with an enable, so each of
the 20,000 flops that hold data across cycles carried its own hold
multiplexer, and the only flip-flop that maps (DFFHQN) adds an inverter.
Each 8x11 multiplier was built from about ten Kogge-Stone adders, because
-noabc with the Kogge-Stone carry map expands every adder of the product.

The fix (run r04) gated register banks through kiln_clock_gate, one gate
per entry or group, rebuilt the multipliers as radix-4 Booth with a
carry-save reduction, and replaced the wide indexed window multiplexers of
kiln_refgen with log-stage shifters.

MULTIPLIERS stays at 32. The total is far from the planned 50,000, but the
multipliers are a small part of it, and fewer lanes would break the
specification's rate of one 16x16 mode every 32 cycles.
