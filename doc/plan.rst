==================================
kiln-rmd implementation plan
==================================

1 Design
========

kiln-rmd is implemented on two levels in ASAP7: the top, kiln_rmd, and the
hardened matrix-intra partition kiln_mip, which sits on its own switchable
supply VDD_MIP. The function is defined in the specification, and the units
and their contracts in the microarchitecture.

The planned size at synthesis is 50,000 logic cells, 44,000 of them in the
top's own logic and 6,000 in kiln_mip, and nine SRAM macros. The macros are
listed below with their sizes from the kit's LEF.

=================  ==============  =========  =====  =========  ==========================  ========
Macro              Size (um)       Area um2   Count  Total um2  Use                         Level
=================  ==============  =========  =====  =========  ==========================  ========
fakeram_256x128    16.72 x 84.00   1,404.5    4      5,617.9    Source tiles (S0 to S3)     top
fakeram7_128x64    16.72 x 21.60   361.2      2      722.3      Neighbor lines (N0, N1)     top
fakeram7_64x256    33.25 x 46.80   1,556.1    3      4,668.3    Weights (W0 to W2)          kiln_mip
Total                                         9      11,008.5
=================  ==============  =========  =====  =========  ==========================  ========

The macros are sized by the data they hold:

* Source: two tiles of 64 rows, each row in 8 words of 8 samples, are 1,024
  words of 80 bits, so four macros of 256 words are needed (bits 127:80
  unused).
* Neighbor: a line of 129 samples at four samples a word takes 33 words, so
  a 64-word half of each macro holds one tile's line, and two halves hold two
  tiles.
* Weights: the 4,736 weights take 160 words of 32 (32 for class 0, 32 for
  class 1 and 96 for class 2, padded with an eighth input), within the 192
  words of three macros.

2 Outline
=========

The outline is a 2:1 rectangle sized for the specification's 54%
utilization, counting cells, taps and macros over the core. It was first
estimated at 262 x 131 um for 50,000 cells, and was fixed at RTL freeze from
the measured synthesis area, as derived below. Flip-flops count at the size
of their scan twins, and kiln_mip counts as a macro of its own outline.
From the freeze on, the floorplan script takes the top's outline as the
fixed figure of 340.74 x 170.37 um (58,052 um2, the specification's limit on
the die area) and no longer from the synthesized area, so an RTL change
after the freeze moves utilization, not the outline. The script prints the
utilization that the new netlist gives. kiln_mip's outline is still
computed from its own netlist, with its width and its place in the top
unchanged.

The top's floorplan stage removes the buffers that synthesis inserted
before the cells are placed, and the placement's repair buffers the
nets again from their placed lengths. These are about 9,500 cells and
800 um2, 1.4 points of the core. The floorplan's figure and CI's
placement therefore count the top's logic without them from run r48 on,
while the freeze's figure of 53.8% counted them.

===================================================  ==============
Item                                                 Value
===================================================  ==============
Six SRAM macros of the top                           6,340 um2
kiln_mip, 124.956 x 72.63 um                         9,076 um2
Top cells at synthesis, flops at scan size           15,675 um2
Core area at 54%, (6,340 + 9,076 + 15,675) / 0.54    57,576 um2
Core height, 629 rows of 0.27 um                     169.83 um
Outline at 2:1 with the core margins                 340.74 x 170.37 um
Core area of the outline                             57,794 um2
Utilization of the outline                           53.8%
===================================================  ==============

The packed left columns and the boundary load of the microarchitecture
(section 7.3) add 347 um2 of cells to the top at synthesis, about 368 um2
with flip-flops at scan size. In the frozen outline the utilization then
rises from 53.8% to about 54.4%.

kiln_mip is 124.956 um wide, so that it fits under the top's array. Its
height holds its three weight macros (4,668 um2) and its cells (2,143 um2 at
synthesis, flops at scan size) at half density beside them, which gives
72.63 um.

3 Floorplan
===========

3.1 Regions
-----------

The data flow runs west to east, from the sample pins to the candidate pins.
The regions of the freeze outline are listed below, with x east and y north
from the southwest corner. Macros and kiln_mip are placed by the floorplan
script, and the placer puts each unit's cells near the macros and pins that
it uses, without fences.

=================  ===========  ==================  ==================================================
Region             x (um)       y (um)              Contents
=================  ===========  ==================  ==================================================
Ingest             0 to 12      0 to 170.4          Sample stream pins, input register, tile and
                                                    neighbor write control, command queue
Source memories    12 to 103    86.4 to 170.4       S0 to S3 and channels A and B
Neighbor memories  74 to 91     0 to 43.2           N0 and N1, stacked
Neighbor channel   91 to 148    0 to 44             Neighbor read logic
Register port      12 to 74     0 to 86             kiln_regs, register port, isolation and scan pins
Reference, array   103 to 273   72.6 to 170.4       kiln_refgen, kiln_coef, kiln_array, kiln_sched,
                                                    the clamps along kiln_mip's north edge
kiln_mip           148 to 273   0 to 72.6           Three weight macros on its south edge,
                                                    boundary and upsampling logic
SATD and output    273 to 341   0 to 170.4          kiln_satd, kiln_sorter, kiln_candout,
                                                    candidate stream pins
=================  ===========  ==================  ==================================================

3.2 Macros
----------

Every macro has its pins on its west side at R0, on M4. Only R0 and MY are
used, so the pins face west or east, toward a channel or the logic that uses
them. The top's macro positions follow from the regions, as listed below.

=====  ======  =================  =================  ==========================
Macro  Orient  x (um)             y (um)             Pins face
=====  ======  =================  =================  ==========================
S0     MY      12.00 to 28.72     86.35 to 170.35    Channel A
S1     R0      40.72 to 57.44     86.35 to 170.35    Channel A
S2     MY      57.44 to 74.16     86.35 to 170.35    Channel B
S3     R0      86.16 to 102.88    86.35 to 170.35    Channel B
N0     MY      74.00 to 90.72     0.0 to 21.6        Neighbor channel
N1     MY      74.00 to 90.72     22.08 to 43.68     Neighbor channel
=====  ======  =================  =================  ==========================

Channels A (28.72 to 40.72 um) and B (74.16 to 86.16 um) are 12 um wide and
hold the read and write registers of their macros. The source macros are
flush with the north edge. In kiln_mip the three weight macros stand in a row
on its south edge and fill 99.75 um of its 125 um. W0 (MY, 0 to 33.25 um)
and W1 (R0, 45.85 to 79.10 um) face the channel between them, and W2 (R0,
91.706 to 124.956 um, flush with the east edge) faces the channel between
W1 and W2, so that all three read ports face the middle, where the 3:1 read
mux and the weight outputs are. W2 faced east until run r13: its read data
then ran from the east edge to the mux, 74 um away, and the weight outputs
missed setup by 35 ps (run r10).

3.3 Pins
--------

The top's pins are placed by edge as listed below. The pitch is the span
divided by the pin count, against a track pitch of 0.048 um on M4 and M5.

==========  ===============================================  =====  ==================  ========
Edge        Ports                                            Pins   Span                Pitch
==========  ===============================================  =====  ==================  ========
South       clk, rst_n, at the southwest corner              2      x 1 to 3
West        src_valid, src_ready, src_type, src_data         164    y 4 to 166          0.99 um
East        cand_valid, cand_ready, cand_data                66     y 85 to 166         1.23 um
South       Register port                                    73     x 4 to 40           0.49 um
South       pwr_mip_iso_n, scan_en, scan_in, scan_out        36     x 42 to 72          0.83 um
==========  ===============================================  =====  ==================  ========

The south pins stay west of kiln_mip, because top signals cannot cross its
area on M1 to M7. kiln_mip's pins are listed below. Every pin but the clock,
reset and scan pins faces the top's logic on its north edge.

==========  ===============================================  =====  ==================  ========
Edge        Ports                                            Pins   Span                Pitch
==========  ===============================================  =====  ==================  ========
West        clk, rst_n                                       2      y 50 to 52
West        scan_en, scan_in, scan_out                       5      y 53 to 60          1.40 um
North       bd_*, pv_* (boundary and input vector)           187    x 2 to 30           0.15 um
North       wt_* (weight read and write)                     532    x 31 to 94          0.12 um
North       rd_* (reduced prediction store)                  90     x 95 to 109         0.16 um
North       up_* (upsampling)                                89     x 110 to 123        0.15 um
==========  ===============================================  =====  ==================  ========

3.4 Routing layers
------------------

Signals use M1 to M7, and M8 and M9 carry power only. kiln_mip has its own
grid up to M7, so top signals route around it and never over it. The
top's clock nets that drive other tree cells route on M6 and M7 (section
5).

Every top route between the west and east halves south of y = 86 um
therefore passes the band north of kiln_mip, and at kiln_mip's northwest
corner that band also takes kiln_refgen's logic and the 187 boundary and
vector pins at 0.15 um pitch. Detailed routing left 6,744 of its 7,145
violations in a 15 x 19 um box there (run r12). The box x = 96 to 122 um,
y = 72.6 to 92 um is therefore kept to 40% cell density during global
placement (a partial blockage, removed before legalization); it held the
cells to 17.6% of the box (run r17). Half the tracks of M2 to M4 kept in
the box at global routing as well left the router in its overflow
iterations for 111 minutes without an end, so global routing keeps, as
everywhere at the top, 25% of M2 and none of M3 to M7, since the band
overflowed with any reserve there (run r09).

That relief did not cure the corner: after two detailed-routing passes
4,929 of 14,564 violations lay in the two 10 um squares at x = 100 to
110 um, y = 70 to 90 um (run r18). The cause is the floorplan. Source
macro 3 ends at (102.88, 86.35) and kiln_mip starts at (108.0, 72.63),
so a route from the southwest of the die to the east or northeast passes
a window 5.1 um wide and 13.7 um tall between their corners, unless it
goes north through the 12 um channels between the source macros.

The floorplan therefore moves kiln_mip east. With kiln_mip at x = 128 um
a global route of the placed top with the platform's 25% reserve on M2 to
M7 left no overflow at the window (run r19, an experiment), but there
the VSS bump at (131, 6) would stand where kiln_mip's grid has no M9
strap (section 4.3). kiln_mip stands at x = 148.08 um, one bump pitch
east of its first place, so that its bumps keep their straps, and the
window at its northwest corner is 45.2 um wide. The 0.08 um over the
pitch put its x on a multiple of 0.24 um, so that its M5 signal pins lie
on the top's M5 tracks; at 148.000 um detailed routing found no access
point on them (run r20), and the floorplan check now tests every macro
signal pin against the tracks of its layer. The relief box follows
kiln_mip's corner (x - 12 to x + 14 um, from its top edge 19.4 um north).
The two register-port nets that run r19's global route left across
kiln_mip were nets of long-wire buffers that placement put on either
side of it; run r20 reads whether global routing detours them.

4 Supply
========

4.1 Power domains
-----------------

The domains are listed below. Both supplies run at the same voltage, so no
level shifter is needed.

==========  =========  ====================================  ==================================  =====
Domain      Supply     Contents                              Grid                                Bumps
==========  =========  ====================================  ==================================  =====
Always-on   VDD        Everything outside kiln_mip, with     Top grid, M1 rails to M9            11
                       the clamps and the isolation
                       synchronizer
kiln_mip    VDD_MIP    kiln_mip and its three weight         Own grid to M7, pins on M7; the     3
                       macros                                top's M8 and M9 drop onto them
Ground      VSS        Both domains, joined in metal         Both grids                          14
==========  =========  ====================================  ==================================  =====

Every kiln_mip output passes an AND2 clamp in the top, placed next to the
partition edge, with pwr_mip_iso_n as its second input. There is no
retention, so the weights are reloaded after every power-up. A UPF file
describes the two domains and the isolation on the existing clamps.

Three of the project's own checks cover the domain. The clamp check reads
the top's final database and the UPF, and requires every kiln_mip output
to reach exactly one clamp enabled from pwr_mip_iso_n. The isolated run
simulates the top's final netlist with every kiln_mip output unknown and
compares each candidate record with the reference model. The power-cycle
run loads weights and runs matrix modes, isolates kiln_mip and switches
VDD_MIP off while angular blocks run, then powers up, reloads other weights
and runs matrix modes again, each record compared with the model. In its
netlist run every kiln_mip output is forced unknown while the supply is off,
and every flip-flop, latch and weight word of kiln_mip turns unknown at
power-up. The RTL run is two-state, so random values stand for the unknown
outputs and the lost weights, and kiln_mip's registers keep their values.

4.2 Peak power
--------------

The peak is the all-matrix 4x4 phase of the workload run, in which the array,
SATD and a weight macro are busy every cycle. Its power at the typical corner
is estimated below, with macros counted as the specification gives and the
logic split by cell count. The logic figure is an estimate.

=================================================  ==========  ============
Item                                               VDD (mW)    VDD_MIP (mW)
=================================================  ==========  ============
Source macros, 4 x 3.0 mW                          12.0
Neighbor macros, 2 x 1.5 mW                        3.0
Weight macros, 3 x 3.0 mW                                      9.0
Logic, 50 mW split 44,000 to 6,000 (estimate)      44.0        6.0
Total                                              59.0        15.0
=================================================  ==========  ============

4.3 Bumps
---------

The supply comes from a 40 um bump array: seven columns at x = 11, 51, 91,
131, 171, 211 and 251 um and four rows at y = 6, 46, 86 and 126 um, 28
bumps in all. The six bumps over kiln_mip (x = 131, 171 and 211 um, y = 6
and 46 um) carry VDD_MIP and VSS in a checkerboard, and the other 22 carry
VDD and VSS in a checkerboard, 11 each. Rows 86 and 126 lie over the band
above kiln_mip, so that band is fed from directly above. Each bump is a set
of feed points on the wide M9 straps under its pad.

The outline that synthesis gave (340.7 x 170.4 um, run r06) holds five rows
and nine columns, 45 bumps. Six lie over kiln_mip, and the other 39 carry
VDD (20) and VSS (19). The feed points are generated for the outline in use
(scripts/bumps.py), and the loads per bump below, which are for the first
outline, fall accordingly. Since kiln_mip moved to x = 148.08 um (section 3.4)
the six over it are those at x = 171, 211 and 251 um, y = 6 and 46 um. The
move is one bump pitch, so each of them stands on a strap of kiln_mip's own
M8 and M9 grid, as at x = 108 um. The generator stops on a bump whose M9
strap would cross kiln_mip's edge or lie where that grid has none; at
x = 128 um bump (131, 6) did so.

The load on each bump at the typical corner (0.70 V) follows from the peak
power, as listed below. The VSS bumps carry the current of both supplies.

=========  =====  ==========  ===========  ============  ================
Net        Bumps  Power (mW)  mW per bump  mA per bump   mA at 1.25 peak
=========  =====  ==========  ===========  ============  ================
VDD        11     59.0        5.4          7.7           9.6
VDD_MIP    3      15.0        5.0          7.1           8.9
VSS        14     74.0        5.3          7.6           9.4
=========  =====  ==========  ===========  ============  ================

4.4 Static IR drop
------------------

The specification allows 3% static drop per rail at 1.25 times peak power.
Drop is linear in current, so at the measured peak the limit is 2.4%. The
drops of the two levels add, so the limit is shared as listed below.

=========  =====  ==========  =====================================================
Level      Share  At 0.70 V   Path
=========  =====  ==========  =====================================================
kiln_rmd   2.0%   14.0 mV     Bumps to the cell rails, and for VDD_MIP from the
                              bumps to kiln_mip's M7 pins
kiln_mip   0.4%   2.8 mV      kiln_mip's M7 pins to its own cell rails
Sum        2.4%   16.8 mV
=========  =====  ==========  =====================================================

kiln_mip takes the smaller share because its grid stops at M7 and is fed
over its whole area from the top's straps. The check is signoff ir at each
level, on the window of the peak phase, with the bumps as the power sources.

The measured drops of run r46, the release run, are listed below. The
peak is the window of the workload's all-matrix 4x4 phase at TT
(sign-off's power check finds it from the bench's peak_start_ns and
peak_end_ns), with the SRAMs at the configuration's 3 and 1.5 mW on
typical-only views, and kiln_mip counted at the top with the 24.9 mW of
its own run, so every figure is an estimate. Drop is linear in current,
so the column at 1.25 times peak is the measured sum times 1.25.

=========  =================  =================  ===========  ===============  =====
Rail       kiln_rmd           kiln_mip           Sum at peak  Sum at 1.25 x    Limit
                                                              peak
=========  =================  =================  ===========  ===============  =====
VDD        1.31% (9.18 mV)    n/a                1.31%        1.64%            3%
VSS        1.74% (12.2 mV)    0.24% (1.65 mV)    1.98%        2.47%            3%
VDD_MIP    0.69% (4.86 mV)    0.22% (1.52 mV)    0.91%        1.14%            3%
=========  =================  =================  ===========  ===============  =====

Each level's drop is within its share at the peak (2.0% and 0.4%). On
the same run, the SLVT share over both levels is 16.2% of logic cells
(scripts/cell_share.tcl, at most 35%), the top's placed utilization
57.10% of its outline (56.4% at the floorplan, 60.1% final), and skew
and insertion over both levels 78.2 ps and 392.1 ps at SS, 68.4 ps and
291.0 ps at FF (scripts/clock_skew.tcl, against 80 and 350).

5 Clocking
==========

The clocks are listed below. The two clocks are asynchronous to each other.

=========  ========  ============================================================
Clock      Period    Tree
=========  ========  ============================================================
clk        1.0 ns    From the southwest corner over both levels, every macro clock
                     pin included
reg_clk    10 ns     Register port region only, from the south edge
=========  ========  ============================================================

clk enters at the southwest corner. The top's tree is laid out by its own
script from the placed registers, level by level, so that every register
passes the same stages. They are listed below, from the clock pin down.
Every cell of the tree is SLVT, which takes about a quarter off each stage
at SS.

=================  ==========================================  ==============================
Level              Cells                                       Placed
=================  ==========================================  ==============================
Trunk              Two BUFx24 repeaters                        North from the pin, then east
                                                               to the root, one every 150 um
Distribution       Root and four levels of BUFx24 nodes, each  Each at the centre of what it
                   driving about four; a lowest node whose     drives, or moved toward its
                   loads lie over 60 um apart is split by      parent where its input wire is
                   location                                    long
Tap level          Taps (BUFx16f) and the clock gates whose    Tap at the centre of its group,
                   registers need more than one leaf, copied   a gate or copy at the centre
                   by location where their leaves lie apart    of its cluster of leaves
Leaf level         Leaf buffers (BUFx12f) and the clock gates  Leaf at the centre of its group
                   whose registers form one leaf group
=================  ==========================================  ==============================

The distribution quarters the tap level at the median of its longer side
and each half at the median of the other side, four times, so that every
node of a level drives a quarter of its parent's cells and the nodes of a
level see wire of about the same length. A lowest group whose loads lie
over 60 um apart (width plus height), which a median cut can leave on
both sides of kiln_mip, gets one node for each part. The cuts group by
count, so a lowest node can fall to a parent whose other loads lie
across kiln_mip: a lowest node therefore hangs on the nearest node of
its parent's level where that lies over 30 um nearer than its own
parent, which keeps every branch's stages equal, and each node then
moves to the centre of what it drives, from the lowest level up. A node
stands at the centre of what it drives, so the wire from its parent
lies on the parent's net. From the root down, a node whose parent lies more than
30 um further from it than its own furthest load moves toward its
parent until the two wires are equally long, and a point inside a macro
goes to the macro's nearest edge, round which the router leads the
wire. In run r48, before these rules, one lowest node stood 137 um from
its parent, across kiln_mip, and its registers arrived 18 ps after the
rest of the top's, routed. Leaf groups hold at most 32
registers within 40 um (width plus height). A clock gate whose registers
fit one group within 20 um, the gate's own pin included, drives them
itself, as an ICGx8DC, and stands at the leaf level. Every other gate
stands at the tap level, as an ICGx4, and drives one leaf buffer for each
group of its registers. Where those leaves lie further apart than a
tap's group, the gate is copied by location: it moves to the centre of
its first cluster of leaves, and each other cluster gets a copy on the
same enable, scan enable and clock. The copies join the scan enable's
branches after the placement's repair, so those nets are buffered
again after the tree, with scan_en free of case analysis. Taps group at
most 16 ungated leaves and leaf-level gates within 60 um. The 60 store elements of u_satd/u_xform,
whose 14 registers lie up to 69 um apart, so mostly get two or more
leaves. An SRAM clock pin takes a leaf buffer of its
own beside the pin.

Wire under a node grows with the spread of what it drives, so after the
tree is placed each distribution node, tap-level cell and leaf-level cell,
level by level from the top, takes the size that brings the mean arrival
at its registers nearest the median of its level. Sizing moves no cell in
the tree and adds no stage. A size is taken only if it keeps the clock
slew under 55 ps at SS, on the placement estimate, at the registers
below the cell and at the clock pins that it drives itself (registers,
clock gates and SRAMs; 52 ps for the leaves), and under 80 ps at the
inputs of the tree's own cells that it drives. Held to 55 ps, those
inputs left the sizer too few sizes (run r45); left unbounded, a slow
input edge made a branch late (run r48). After all levels are sized,
each cell whose pins read over these bounds steps up a size, from the
leaves up, since a level is sized before the sizes of the loads under
it are known. Run
r45's tree allowed 70 ps and read only the registers: a BUFx4 leaf of 22
registers, estimated at 65.8 ps, read 63.97 ps at TT routed, against
sign-off's 60, and BUFx4 nodes drove clock gates' pins at 92.5 ps SS.
Routed at TT, clock pins read at most 1.02 times the tree stage's SS
estimate over the nets estimated at 45 to 55 ps (run r45). With the
55 ps rule, the worst register clock pin read 48.1 ps at TT at sign-off
(run r46). The trunk and distribution nets carry a non-default rule of double
spacing on M2 to M7. A rule of double width as well left 168 Rect Only
violations on those nets on M4 and M5 that the router did not clear
(run r30), so the wires keep the layers' own width. reg_clk, with 82 registers, gets the tree
builder's own tree. kiln_mip keeps the tree builder's tree too, with its
SRAM clock pins hung on the nearest register leaf and its gated and
ungated branches balanced after the build (run r16).

kiln_mip's clock pin is on its west edge (x = 148.08 um). It is fed by a
branch that leaves the trunk or the root's net at the point whose
arrival, with the branch's own stages, brings the pin to the mean arrival
at the top's registers less kiln_mip's own mean insertion (written with
its views) and a lead of 25 ps. The root's loads all share the branch's
load, so it skews nothing. The lead is needed because kiln_mip's
registers reach 54 ps past their mean but only 31 ps before it, and its
early views read 6.5 ps under its final ones. The buffer beside the pin is
sized to land the pin on that target.

The budget of each level is listed below with the figures of run r25 at
SS, placement parasitics for the top (clock wires estimated on M5) and
routed parasitics for kiln_mip, and those of the final files of runs
r46 (the release run), r49 and r50 at SS, routed and extracted at both
levels. Run r25's level figures are the tree stage's own mean arrivals,
with the constraints' 5% derate. Runs r46, r49 and r50's come from the
flat skew and insertion script (its tree stage lines), late arrivals
without derates, a stage being the difference of the mean arrivals at
its input and at the next stage's. The distribution's levels are read
together. In runs r46 and r49 the top's trunk, distribution and gate
nets routed on M4 to M7, in run r50 on M6 and M7.

==================================================  ============  ==============  ==============  ==============  ==============
Level                                               Budget (ps)   Run r25 (ps)    Run r46,        Run r49,        Run r50,
                                                                                  routed (ps)     routed (ps)     routed (ps)
==================================================  ============  ==============  ==============  ==============  ==============
Trunk, clk pin to the root                          80            133             109.1           92.9            85.9
Distribution, root to the tap level                 120           215             189.0           185.1           177.7
Tap or tap-level gate                               35            36              29.0            29.5            28.7
Leaf buffer or leaf-level gate to the registers     30            31              30.7            23.3            23.1
Mean at the top's sinks                             265           415             357.8           330.8           315.4
Top's latest sink past its mean                     35            30              32.1            27.3            27.6
clk pin to kiln_mip's clock pin                     83            252             206.4           172.9           160.4
kiln_mip's clock pin to its sinks, mean             157           151 (early      149.6           150.0           148.9
                                                                  views)
kiln_mip's latest sink past its mean                54            latest 445.5    36.1            36.1            36.1
                                                                  (flat)
Latest sink of either level                         300           445.5           392.1           359.0           345.4
Target                                              350           missed by 96    missed by 42.1  missed by 9.0   met by 4.6
==================================================  ============  ==============  ==============  ==============  ==============

The routed trunk and distribution together take 264 ps to the taps in
run r50, against a budget of 200 (272 to 298 ps in runs r39, r46 and
r49), and they are where the insertion is spent: the stages below the
taps meet their budgets on average. The latest sink meets the target
because kiln_mip's own latest sink lies only 36 ps past its mean, not
the 54 ps that the budget allows. Two changes were judged on run r39's
placement (run r40). The first is not in the flow, and the second is
since run r48:

- One distribution level fewer (each last node driving about 20 taps)
  brought the taps 18 ps earlier at the tree stage's estimate, but the
  registers' mean by less than 6 ps, since each level is sized to its
  own median and the longer wire under the last nodes slows the taps.
- Clock gates at the tap level cloned by location, where a gate's
  leaves spread over more than a tap's group (one of u_refgen's store
  gates drove leaves over 110 um, 128 ps for its own stage). At global
  routing the top's sinks narrowed from 66.7 to 47.4 ps, but the
  latest moved 4 ps, and kiln_mip's branch, which picks a trunk stage
  to leave from, landed its pin 35 ps earlier, so the skew over both
  levels rose from 84.8 to 112.6 ps.

The copies needed a kiln_mip branch that is aimed finer than a trunk
stage: the buffer beside kiln_mip's pin is now sized to land the pin on
its target.

A stage costs 25 ps or more at SS however light its load, and a 140 um
stage of trunk estimated on M5 costs about 65 ps, about half of it in
the wire. The top's trunk, distribution and gate nets therefore route
on M6 and M7, whose resistance (about 12 ohm/um) is 40% under that of
M4 and M5. The router holds the clock nets that drive other tree cells
to its clock layers, and the leaf nets into the registers route as
signals.
Double width on M6 and M7 is not used, since with it the trunk's wires
and via pads on M4 and M5 broke the Rect Only rule (run r30). The tree
stage still estimates clock wires on M5, so its arrivals are high by
the wire's share. On the same tree, the flat check on global-route
parasitics read the latest sink 32 ps earlier at SS (371.4 against
403.3 ps) and the skew 7.6 ps lower (run r50).

Skew is at most 80 ps over the same pins of both levels at every corner. The
weight read counts the whole 80 ps between a weight macro and a lane
register (section 6.1). The check is the flat skew and insertion script over
both levels. In run r50 kiln_mip's own registers spread over 75.4 ps at
SS over both levels' arrivals (270.0 to 345.4 ps, early against late,
from the clock pin of kiln_rmd), and the top's over 60.0 ps (283.0 to
343.0 ps), inside kiln_mip's window, so kiln_mip's own spread sets the
skew over both levels. The latest of kiln_mip's are in
u_mip/boundary, and its earliest in u_mip/upsampler. The top's own
registers spread over 64 ps in run r25.

6 Timing budgets
================

6.1 Weight read
---------------

The weight read crosses from a weight macro in kiln_mip, through the 3:1 mux,
the clamp and the operand mux, into the lane operand registers of the top in
one cycle. Its budget at SS is listed below. The macro figure rests on a
typical-only SRAM model and is an estimate.

===============================================================  =========  ======
Item                                                             Level      ps
===============================================================  =========  ======
Macro clock to output, 218 ps with 10% derate (estimate)         kiln_mip   240
3:1 mux and wire to the kiln_mip edge                            kiln_mip   120
Clamp                                                            top        25
Wire and operand mux to the lane register                        top        150
Setup, and 5% OCV on the data path                               top        60
Clock skew, macro against register                               top        80
Setup uncertainty                                                top        30
Total                                                                       705
Margin                                                                      295
Period                                                                      1000
===============================================================  =========  ======

The leaves of both levels end level (section 5), so the period is split at
the leaves. kiln_mip's outputs are given 550 ps, for 360 ps of items and
190 ps of margin, and the top keeps 450 ps, for 345 ps of items and 105 ps of
margin. kiln_mip's port budgets therefore count from the mean arrival at its
own registers, as the top's do: 400 ps on inputs and 450 ps on outputs.

6.2 Ports
---------

The port budgets of the specification, and the time they leave inside for
setup, are listed below. Budgets count from the mean clock arrival at the
registers, so the insertion delay does not consume them. Every input is
driven by BUFx4_ASAP7_75t_R and every output loaded with 5 fF.

=====================================  =====================  ===========  ===========
Ports                                  Modes                  Outside      Inside
=====================================  =====================  ===========  ===========
src_valid, src_type, src_data,         func, func_mip_off     0.40 ns      0.57 ns
cand_ready
src_ready, cand_valid, cand_data       func, func_mip_off     0.50 ns      0.47 ns
reg_req, reg_we, reg_addr, reg_wdata   func, func_mip_off     4.5 ns       5.2 ns
reg_ack, reg_rdata                     func, func_mip_off     4.5 ns       5.2 ns
Every port on clk                      shift                  3.0 ns       6.97 ns
Every port on reg_clk                  shift                  3.0 ns       6.7 ns
rst_n, reg_rst_n, pwr_mip_iso_n        every mode             async        -
=====================================  =====================  ===========  ===========

The inside time is the period less the outside budget and the setup
uncertainty. The asynchronous inputs, and every crossing between clk and
reg_clk, are bounded by a maximum delay of 1.0 ns that ignores clock latency,
with no hold check. There are no multicycle paths.

7 Modes
=======

The timing modes are listed below. The names are fixed, because the locked
limits use them.

=============  ========  ========  =======  ================================  ==================
Mode           clk       reg_clk   scan_en  pwr_mip_iso_n                     Levels
=============  ========  ========  =======  ================================  ==================
func           1.0 ns    10 ns     0        Free, bounded as asynchronous     kiln_rmd, kiln_mip
func_mip_off   1.0 ns    10 ns     0        0, so no path leaves kiln_mip     kiln_rmd
shift          10 ns     10 ns     1        1, both rails up                  kiln_rmd, kiln_mip
=============  ========  ========  =======  ================================  ==================

Clock uncertainty on clk is 30 ps for setup and 8 ps for hold in every mode,
and on reg_clk 300 ps for both, since the specification gives one figure.

8 Scan
======

The flip-flops are mapped without scan in synthesis and swapped for SDFH scan
flip-flops afterwards, then stitched by location into 17 chains: chains 0 to
15 on clk, two of them inside kiln_mip through its scan ports, and chain 16
on reg_clk. The scan ports are in the RTL. Chains never mix clocks, so no
lockup element is needed, and no chain ends on the first stage of a
synchronizer. Every clock gate passes the clock while scan_en is high.
kiln_mip's scan outputs pass their clamps, which are open in shift because
both rails are up. Shift runs at 100 MHz, and the project's scan shift
simulation flushes every chain.

9 Cell counts and hold repair
=============================

The cell counts of section 1 are at synthesis. Hold repair comes on top, for
two causes. Every reg_clk register-to-register path needs 300 ps of hold at
FF, since the hold uncertainty equals the setup figure. Every macro input
needs about 50 ps of hold at every corner. The macro inputs are counted
below.

=================  ===============================  =====  ======
Macro              Inputs (address, data, we, ce)   Count  Total
=================  ===============================  =====  ======
fakeram_256x128    8 + 128 + 2 = 138                4      552
fakeram7_128x64    7 + 64 + 2 = 73                  2      146
fakeram7_64x256    6 + 256 + 2 = 264                3      792
Total                                                      1,490
=================  ===============================  =====  ======

The HB delay cells are freed for hold repair, so that a few delay cells
replace chains of buffers. The first routed pass reports hold buffers by
cause. SLVT cells stay at most 35% of the instances.
