===================================================
r48 Synthesis buffers, clock gate clones, leaf slew
===================================================

This run lays out the top again from run r47's netlist (the RTL of
commit f4c05c4, unchanged) with three changes of the flow, and judges
both levels. kiln_mip's sources and scripts did not change in any line
that it runs, and its layout is that of run r46.

1 Utilization and the synthesis buffers
=======================================

CI's floorplan check failed on run r47's RTL, because the top's
unrepaired placement covered 58.03% of the core, against 54 +- 4%.
Synthesis had left 9,453 buffers in the top's netlist (about 800 um2,
1.4 points), chosen by ABC without any placement, and placement's
repair then buffered the nets again from their placed lengths. The
floorplan stage now removes them before placement (remove_buffers, at
the top only). The same netlist gave the figures below, each at the
end of the full placement stage or CI's placement.

===================================  ===============  ===============
Placement                            r47 (kept)       r48 (removed)
===================================  ===============  ===============
Floorplan utilization                57.7%            56.3%
CI's placement (check_floorplan)     58.0%, FAIL      56.6%, PASS
Setup after repair (estimate)        -34.3 ps         -8.2 ps
TNS after repair                     -1.56 ns         -0.02 ns
Design area after repair             33,872 um2       33,710 um2
===================================  ===============  ===============

.ci/run on a fresh clone of commit cda081e passed in 647 s, with the
check at 56.6%.

2 Clock tree
============

Without the synthesis buffers the placer spread the registers of a
clock gate further. The registers of u_refgen's store gates lay up to
190 um apart (width plus height, 145 um in run r47), and the sum over
all 281 gates rose from 19,475 to 28,745 um. The tree stage drives such
a gate's registers through leaf buffers on the gate's own net, so those
leaves arrived late. The tree of run r47's script gave the estimate in
the middle column below, and its global route ended at -1.77 ps setup.

The tree script now clones a tap-level gate by location, the change
tried in run r40 (commit e9d63db). A gate whose leaves lie further
apart than a tap's group (16 loads within 60 um) gets a copy on the
same enable, scan enable and clock at the centre of each further
cluster. 353 copies were made. With 626 gates at the tap level the
median cuts of the distribution then left some lowest nodes with loads
on both sides of kiln_mip, up to 142 um apart, at 120 ps of slew at SS
on the largest buffer. Such a node is now split into one node per part
within 60 um, which gave 271 lowest nodes in place of 256.

Leaves are also sized and repaired to 52 ps of clock pin slew at SS on
the placement estimate, against 55 ps for the other levels. In run r47
a BUFx6f leaf behind a clock gate's long net read 60.678 ps at TT,
routed, on an estimate of 54.9 ps.

The tree stage's own figures are listed below, at SS on the placement
estimate.

=====================================  ==============  ==============  ==============
Tree stage                             r47             r48, no clones  r48
=====================================  ==============  ==============  ==============
Leaf buffers (behind gates)            1,679 (1,137)   2,352 (1,814)   2,352 (1,814)
Gates at the tap level (clones)        278             273             626 (353)
Tap level, spread after sizing         90.9 ps         265.4 ps        60.3 ps
Leaf level, spread after sizing        118.5 ps        284.8 ps        51.7 ps
Worst leaf slew                        54.9 ps         51.9 ps         51.0 ps
Worst node slew at clock pins          57.9 ps         54.6 ps         54.8 ps
Gated registers, earliest / latest     399.1 / 523.8   399.2 / 673.6   387.5 / 447.8
Ungated registers, earliest / latest   411.9 / 453.3   395.4 / 476.2   396.0 / 444.3
kiln_mip pin against its target        259.9 / 260.4   281.2 / 281.8   236.0 / 233.3
Setup after the stage's repair         -11.44 ps       +0.26 ps        -5.33 ps
=====================================  ==============  ==============  ==============

The tree without clones was built by the committed flow of commit
cda081e and stopped after global routing. The tree with clones was
built in a scratch copy of the checkout from the same placed database,
and that database (cts.odb) continued the run, since the script that
made it is the one committed in bbf3810.

A split node stands at the centre of its own part, so the wire to it
moves onto its parent's net, which the slew bound does not judge. At
global routing one such node, clkbuf_node2030, drove only clkbuf_tap_19
and took 92.3 ps at SS from a slow input edge, and the registers below
it (u_refgen/w1_coarse) arrived 124 ps after some of their launching
registers at FF. Hold repair at global routing stopped at -6.83 ps on
u_refgen/w1_coarse[23], where setup left it no room. A split part
should rather hang on the parent's parent, or the median cut should
respect kiln_mip's edges.

3 Layout
========

The stages are listed below, setup at SS and hold at FF from each
stage's own timing.

==============  =========================================================
Stage           r48
==============  =========================================================
Placement       setup -8.2 ps (estimate), TNS -0.02 ns, 58%
Clock tree      setup -5.3 ps, 10,171 hold buffers, 353 gate copies
Global route    -2.27 / -6.84 ps, 0 overflow; hold repair stopped at
                u_refgen/w1_coarse[23]
Detailed route  0 violations, 1 h 21 min at 14 threads, 47.7 GB peak
ECO, swaps      -32.8 / -11.35 ps routed, then 18 RVT swaps for hold
                and SLVT swaps for setup, +15.82 / -4.61 ps
Final           61.9%
==============  =========================================================

The top was first judged on this database, with the ECO stage's swaps
alone:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed, 927 s
           fail slew/func/SS: 203 pins over; worst u_refgen/g_store[1].g_group[6].u_top_gate/u_icg/SE 1.019 ns (at most 0.32)
   FAIL  slack        51 of 54 items passed, 936 s
           fail hold/func/FF: -0.004614 ns (at least 0), u_regs/reset_echo$_SDFF_PN0_/QN to u_regs/u_core_to_port/stage1[0]$_SDFF_PN0_/SI; 1 of 47707 endpoints miss
   FAIL  clocks       24 of 25 items passed, 1586 s
           fail pending/slew/*/TT: nothing fails under the pending row kiln_rmd:clocks:slew/*/TT: remove the row
   SIGNOFF FAIL kiln_rmd (not signed off): 26 passed; failed: slack, clocks, electrical

The clock pin slew now passes, so its pending row went. The clock gate
copies are joined to scan_en's branches after the placement's repair,
and the resizer leaves a net under case analysis alone, so the later
stages never buffered those branches. The hold chain from
u_regs/reset_echo to the synchronizer's first stage is seven HB4xp67
cells, all RVT, 4.6 ps short of reg_clk's 300 ps hold uncertainty.
Neither can be mended without new routing. The top's ECO stage
therefore now runs with ECO_REROUTE=1 (commit 2a9bd05), and frees
scan_en while repair_design buffers the nets.

The rerouting ECO's first run on the top started from this run's routed
database in a copy of the build folder. Its edit session buffered six
nets (the SE branches) and added 615 hold buffers under the 10 ps
margin, 625 cells and 1,245 nets in all. Its first routing session
stopped on DRT-1231 (nets net18841 and net15550), whose wires the next
session cleared. That session read 1,799, 564 and 541 violations after
its first three passes, and was stopped unfinished with this session,
so the change is not judged yet.

4 Sign-off
==========

kiln_mip was judged first, then the top, each with --record:

.. code-block:: text

   SIGNOFF PASS kiln_mip: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF FAIL kiln_rmd (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's figures are listed below beside run r47's.

======================  ===================  ===================
Figure                  r47                  r48
======================  ===================  ===================
Setup, SS               +15.67 ps            +15.82 ps
Hold, FF                +2.84 ps             -4.61 ps (1 endpoint)
Hold, SS                +12.2 ps             +0.33 ps
Clock pin slew, TT      60.678 ps (fail)     46.5 ps
Port skew               28.2 ps              13.8 ps
Power, peak window      100.9 mW             103.0 mW
IR, VDD / VSS / MIP     1.33 / 1.77 / 0.70%  1.37 / 1.79 / 0.70%
Wire length             n/a                  907,549 um
======================  ===================  ===================

The project's own checks on the final files gave the figures below.

======================  ===================  ===================
Check                   r47                  r48
======================  ===================  ===================
Scan shift, reset,      pass                 pass
four-state, power
cycle, clamps
Flat timing             pass                 fail: setup -2.1 ps at
                                             SS into kiln_mip's
                                             upsampler, hold -4.6
                                             ps at FF
Clock skew, SS          82.2 ps              95.2 ps
Insertion, SS           403.0 ps             401.9 ps
Skew, insertion, FF     66.7, 295.8 ps       80.3, 304.8 ps
SLVT share              16.5%                17.3%
Placed utilization      58.61%               58.33%
Final utilization       61.7%                61.89%
======================  ===================  ===================

The flat setup path runs from u_array/queue_read[1] through four
buffers and kiln_mip's input hold cell u_mip/hold1590 (180 ps at SS)
to u_mip/upsampler/write_data[68]. kiln_mip's pin now arrives 236 ps
after the clock port, aimed 25 ps before the top's mean, and kiln_mip's
views pass the path at the top by a few ps more than flat timing
does. The skew over both levels rose although the tree stage's
estimate of the top's registers narrowed from 125 to 60 ps, mostly at
the split nodes of section 2.

5 Testbench check seen failing
==============================

The read-data half of core_reset's check of accesses completed before
a core reset had not been seen failing on its own (run r47). Three
mutants of kiln_regs in a scratch copy changed only read data, and the
run core_reset failed on each, with no write-half or other check
firing:

* the port keeps the read data of a completion that the reset hid (31
  cases, "later access not completed on the reset state");
* the core does not refresh its read data when it runs an access again
  after the reset (54 cases, the same check);
* the core's read data takes LAMBDA's reset value during the reset, so
  a read completed before the reset and taken by the port after it
  returns 16 (33 cases, "access acknowledged by the second edge not
  cleared or repeated").

The third is the half that run r47 had not shown. The testbench was
not changed.

6 Commands
==========

The top's stages ran by make from the floorplan, with kiln_mip held at
its databases::

   make -o build/kiln_mip/floorplan.odb kiln_rmd-gds

The floorplan script changed in lines that run only at the top, and
make -o keeps kiln_mip's databases of run r46, which the same commands
would give again. A make from a clean checkout lays kiln_mip out anew.
The sign-off command ran at each level with --record, and the own
checks as make final-checks. The rerouting ECO ran in a copy of the
build folder as::

   make -o build/kiln_mip/floorplan.odb -o build/kiln_mip/eco.odb kiln_rmd-gds

7 Not checked
=============

* The rerouting ECO stage of commit 2a9bd05 did not finish, so neither
  of the top's sign-off misses is shown mended.
* The hand-off views were not rebuilt for this run, and the integration
  notes keep run r47's clock arrivals and scan chain lengths.
* The steps of make signoff ran one at a time, not as one make signoff
  from a clean checkout.
* A make own-checks in this build folder, run without make -o, rebuilt
  kiln_mip's floorplan, scan, power grid and global placement from the
  new floorplan script before it was stopped. Each database was
  byte-identical to run r46's (cmp), and kiln_mip's final files were
  not touched. The own checks then ran as make final-checks.
