================================================
r31  kiln_mip's clock tree, branches balanced
================================================

The skew over both levels at SS is set inside kiln_mip. On the final
files of run r22 the ten registers behind the gate of
u_mip/upsampler/entry_line[0].entry_column[0].entry_buffer[0] were
clocked about 40 ps after the rest of the block. kiln_mip's clock-tree
stage (flow/scripts/tree_kiln_mip.tcl) was changed so that the taps of
its gates and delayed leaves are tried rather than picked from
arrivals. The stage and global routing ran at two threads on a copy of
the main build's placed database, before (commit 92c502e) and after
(commit 85745a0). Neither was routed in detail, and no sign-off check
ran.

1 Cause
=======

In run r22 the gate hung on the leaf net clknet_leaf_64_clk, 42 um from
its BUFx8 driver. The tree builder clusters sinks up to 50 um apart
(its clustering diameter in the stage's log), and the gate's clock pin
is one of its sinks, so nothing keeps a gate near its leaf buffer. The
leaf buffer's own input already read 60.6 ps of slew on a level-3 net
of 11 loads. The path read as follows (SS, routed parasitics, no
derate)::

   clkbuf_3_1__f_clk/Y         BUFx16f  arr 108.6  slew 41.9  (43.1, 48.1)
   clkbuf_leaf_64_clk/A        BUFx8    arr 123.5  slew 60.6  (42.9, 14.6)
   clkbuf_leaf_64_clk/Y        BUFx8    arr 159.0  slew 45.9
   entry_buffer[0] gate CLK    ICGx4    arr 191.0  slew 108.7 (84.9, 16.2)
   entry_buffer[0] gate GCLK   ICGx4    arr 225.9  slew 34.4

The gate of entry_buffer[1], beside it, hung on a leaf about 1 um away
and clocked its registers at 161 ps. The same balancing shapes the
main build's new placement differently, but with the same fault. Every
subtree gate's tap was picked from arrivals that did not yet count the
wire to the moved pin, and ten gates (seven of the eight top_half banks
among them) hung on clknet_3_1__f_clk. Their clock pins saw 45 to 54 ps
of slew, and the 560 bank registers came last, up to 203.9 ps at SS at
the clock-tree stage. The ungated leaves delayed by one BUFx8 stayed
early, from 154.5 ps against a mean of 179.5 ps, and each weight macro
moved behind that BUFx8, with up to 67.0 ps of clock slew at TT.

2 Fix
=====

Each subtree gate, any gate more than 15 um from its clock driver, and
the buffer of each ungated leaf more than 10 ps early is now tapped by
trial. The pin is moved to each of five nets, only the two changed nets
are estimated again, and the timer updates incrementally. The tap that
gives the lowest standard deviation plus half the spread over every
sink of the block wins, and any rise of their mean counts twice. Gates
go in three passes, the largest first. Macros stay on their BUFx12f
leaf, which no other tap may load.

The first version of the fix (commit 2ad5db4) reached 43.1 ps of spread
at SS at the clock-tree stage, but after global routing it was worse
than before: 55.6 ps, and five gate clock pins over 60 ps at TT, the
worst 81.1 ps at boundary/left_half[0].left_pair[1].bank_gate, where
the trial had read under 60 ps at SS. Commit 85745a0 holds the moved pin's slew to 45 ps at the
clock-tree stage and tries no tap more than 40 um away.

3 Results
=========

The figures below are kiln_mip's clock arrivals from its clock pin,
including the constraint's BUFx4 driver on that pin, over its 3,106
register and macro clock pins, with no derate and no uncertainty. The
earliest figure is a sink's early arrival, the latest and the mean are
late arrivals, and the spread is that of the late arrivals. The
clock-tree stage is read with placement parasitics, global routing with
the SPEF that its estimate wrote at the end of the stage. Setup and
hold are the stage's own figures after repair, at SS and FF with the
constraints' derates, and rest on typical-only SRAM models.

================================  ================  ================  ================  ================
Item                              Before, tree      r31, tree         Before, routing   r31, routing
================================  ================  ================  ================  ================
SS earliest to latest (ps)        148.4 to 203.9    150.0 to 193.7    158.9 to 217.5    148.4 to 210.0
SS mean, spread of latest (ps)    179.5, 49.4       174.1, 43.6       191.7, 52.5       183.2, 52.8
FF earliest to latest (ps)        94.4 to 130.6     89.2 to 123.0     101.1 to 140.4    94.1 to 136.9
FF mean, spread of latest (ps)    113.2, 32.9       109.3, 29.3       121.8, 35.8       116.2, 38.0
TT mean, spread of latest (ps)    135.7, 38.1       131.2, 34.0       145.1, 40.9       138.6, 42.8
Latest group at SS (ps)           top_half banks,   a direct gate,    top_half banks,   left_pair[3]
                                  199.4             192.7             212.6             bank, 208.7
r22's late gate at SS (ps)        163.0             166.2             173.0             174.2
TT clock slew, worst sink (ps)    67.0 (1 over 60)  60.0 (0 over)     76.2 (2 over)     55.8 (0 over)
TT clock slew, tree pins (ps)     not read          45.7              66.1 (3 over)     58.0 (0 over)
Setup SS, hold FF (ps)            +5.81, +8.46      +15.12, +10.00    -2.45, -4.03      +35.41, +7.77
================================  ================  ================  ================  ================

At the clock-tree stage the spread fell at every corner and the mean
fell by 5.4 ps at SS. After global routing the mean stays 8.5 ps lower
at SS, no clock pin is over 60 ps at TT, and setup and hold close,
which they did not before (weight macro 2's write data, -4.03 ps hold).
The spread after global routing is not better: 52.8 against 52.5 ps at
SS, and 38.0 against 35.8 ps at FF.

The commands were, from the worktree's root::

   DESIGN=kiln_mip openroad -exit -no_init -threads 2 flow/scripts/cts.tcl
   DESIGN=kiln_mip openroad -exit -no_init -threads 2 flow/scripts/grt.tcl

with the global-routing session ending in estimate_parasitics
-global_routing -spef_file. The arrivals were read one corner a session
(VIEW_CORNER) from the stage's database and those parasitics. The stage
took 3 min 22 s (1 min 33 s before), and global routing 1 min 40 s.
The commits after 85745a0 change comments only.

4 Open
======

The flat skew and insertion script (scripts/clock_skew.tcl) was not
run, so the skew over both levels is not known for this tree. After
global routing the latest registers of kiln_mip are the 20 behind
boundary/left_half[1].left_pair[3].bank_gate (208.7 ps at SS) and the 80
behind upsampler/output_gate (202.9 ps), both subtree gates whose tap
the trial could not bring earlier within 40 um. The earliest are the
164 behind upsampler/row_gate (160.0 ps). The trial reads placement
parasitics, and routed wires to far taps come out slower, so the
balance it finds does not hold after routing. A tap that drives the
long wire through a buffer of its own, or a trial on global-routing
parasitics, would be the next attempt. The root buffer's input, on the
port driver's wire, reads 69.7 ps of slew at SS after global routing
(76.4 ps before), and under 60 ps at TT.
