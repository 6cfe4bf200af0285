==============================================================
r14  kiln_mip routed with weight macro 2 facing west, sign-off
==============================================================

The global-route database of run r13 (commit 0489e66's floorplan) was
routed, filled and extracted with the Makefile's stages (``make
kiln_mip-route`` and the final, view, GDS and picture targets, four
threads), and the sign-off command was run on it at commit 052dd3b. Its
result::

   SIGNOFF FAIL kiln_mip (not signed off): 23 passed; failed: ir, electrical;
   open: slack, clocks

electrical fails only because its pending row had nothing left to cover:
no pin is over a slew, load or fanout limit at any corner. The figures
beside run r10's are listed below: sign-off's, except the route time and
the mean insertion, which the view stage writes.

=====================================  ==================  ==================
Item                                   Run r10             Run r14
=====================================  ==================  ==================
Output setup at SS                     -35.0 ps, 23 ends   -5.2 ps, 1 end
Worst setup at TT, FF                  n/a                 +65.9, +97.7 ps
Hold, worst over corners               +4.8 ps             +4.4 ps (FF)
Clock slew at TT over 60 ps            1 pin, 61.9 ps      2 pins, 62.7 ps
Slew, load, fanout                     28 pins at 324 ps   none over
Static drop, VDD_MIP                   within 0.4%         0.29%
Static drop, VSS                       within 0.4%         0.48%, 3.39 mV
Clock skew, kiln_mip alone             not recorded        82 ps
Mean insertion from the pin at SS      156.7 ps            152.7 ps
Wire length                            202,553 um          182,537 um
Routing, DRC, LVS, gate simulation     pass                pass
Detailed routing (4 threads)           79 min              71 min
=====================================  ==================  ==================

The remaining misses and their causes:

* Output setup: weights/read_select[2] to wt_rdata[139], -5.2 ps, the only
  output under 0. The flow's own extraction read -2.1 ps at macro 1's
  input and no miss at the outputs; global routing had read +20.2 ps at
  that macro input, 22 ps better than routed.
* Clock slew: boundary/half_size[1][1] and boundary/write_valid share the
  leaf clknet_leaf_65_clk (a BUFx8) with the clock pins of weight macros
  0 and 1, 56 fF in all.
* VSS drop: the worst nodes lie at the east end of the rows in the channel
  between macros 0 and 1, where two clock buffers (clkbuf_balance_13 and
  clkbuf_leaf_64_clk) stand at x = 43.25 um. The rows end at about
  43.8 um, short of the VSS strap on M5 at 43.85 to 43.97 um, so that rail
  end reaches its nearest VSS via at 41.15 to 41.27 um over 2.5 um of
  rail. The VDD_MIP strap at 43.66 to 43.78 um lies over the rows, so
  VDD_MIP has no such end.

Commit b6df407 answers the first two: each macro takes a leaf of its own,
whose buffer becomes a BUFx12f, and kiln_mip's repair at global routing
keeps 25 ps of setup in hand. The VSS rail end is not answered yet.
