==================================
kiln-rmd integration notes
==================================

1 Design
========

kiln_rmd is a hard block for the encoder, which places four of them. It
takes source tiles and neighbor lines on a 160-bit sample stream, returns
three candidate records per block on a 64-bit stream, and is configured over
a 32-bit register port on its own clock. Its matrix-intra partition,
kiln_mip, is a hard block inside it on the switchable supply VDD_MIP, and
every output of that partition is clamped in the always-on domain. The
ports, records and registers are given in the interface description, and
the function in the specification.

Release 1.0 (tag v1.0, commit 2be120e) is run r46, in which the
sign-off command ended SIGNOFF PASS for kiln_mip (27 checks passed) and
SIGNOFF PASS for kiln_rmd (29 checks passed). The current layout is run
r50: the RTL of commit f4c05c4, which mends the register port's reset
handling and holds twelve commands in the command queue, laid out with
the flow of commit 7ff698b, and kiln_mip's layout of run r46.
Its sign-off ended SIGNOFF PASS for kiln_rmd (29 checks passed), and
kiln_mip's, on the same files in run r49, SIGNOFF PASS (27 checks
passed). The project's own checks of run r50 miss one target, the top's
placed utilization (section 2.1). Every figure below names the run that made
it (runs/index.rst). Figures that rest on the typical-only SRAM views or
on an abstract are marked as estimates.

2 Outline and pins
==================

2.1 Outline
-----------

The outline of kiln_rmd and of kiln_mip is listed below, with x east and y
north from the southwest corner of kiln_rmd.

================  ==================  ===============  ==================
Item              x (um)              y (um)           Size (um)
================  ==================  ===============  ==================
kiln_rmd          0 to 340.74         0 to 170.37      340.74 x 170.37
kiln_mip (u_mip)  148.08 to 273.036   0 to 72.36       124.956 x 72.36
================  ==================  ===============  ==================

The core, where the rows and the cell grid lie, stops 0.216 um short of
the west and east edges and 0.27 um short of the south and north edges.

In runs r49 and r50, from the placement of run r48, the top's cells and
macros cover 56.3% of its core at the floorplan and 58.33% after
placement, and 61.92% in the final layout of run r50. The
placed figure is above the project's band of 53 to 55%, and it stays an
open item of the block (README, Closed and open).

2.2 Pins
--------

Signal pins sit on the edges on M4 (west and east) and M5 (south and
north), each group packed at the pitch given. They are listed below from
the abstract written from the final database of run r50. Pins
are placed with the floorplan and do not move after it.

=====  =====  ================================================  =====  ==================  ========
Edge   Layer  Ports                                             Pins   Span (um)           Pitch
=====  =====  ================================================  =====  ==================  ========
South  M5     clk                                               1      x 1.93
South  M5     rst_n                                             1      x 2.99
South  M5     reg_ack, reg_addr, reg_clk, reg_rdata, reg_req,   73     x 30.25 to 37.16    0.096 um
              reg_rst_n, reg_wdata, reg_we
South  M5     pwr_mip_iso_n, scan_en, scan_in, scan_out         36     x 68.17 to 71.53    0.096 um
West   M4     src_data, src_ready, src_type, src_valid          164    y 73.55 to 89.20    0.096 um
East   M4     cand_data, cand_ready, cand_valid                 66     y 85.07 to 91.31    0.096 um
=====  =====  ================================================  =====  ==================  ========

The supply pins of the abstract are the ends of the top grid's straps
at the edges, VDD and VSS on M7 to M9 and VDD_MIP on M9. The block is
meant to be fed from the bump array of section 3.2.

2.3 Layers
----------

Signals inside the block use M1 to M7, and M8 and M9 carry the supply
straps. The abstract blocks every layer from M1 to M9 over the whole
outline, so chip routing must go around the block and reach its pins only
from the edge.

3 Supply
========

3.1 Rails
---------

The rails are listed below. Both supplies run at the same voltage, so no
level shifter is needed.

=========  ==============================================  ====================
Rail       Feeds                                           Switched
=========  ==============================================  ====================
VDD        Everything outside kiln_mip, the clamps and     No
           the isolation synchronizer included
VDD_MIP    kiln_mip and its three weight macros            Off the die, by the
                                                           board
VSS        Both domains, joined in metal                   No
=========  ==============================================  ====================

The kit's corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
0 C). VDD and VDD_MIP are at the same voltage at every corner.

3.2 Bumps
---------

The supply enters from a 40 um bump array of nine columns, at x = 11 um
plus multiples of 40 um, and five rows, at y = 6 um plus multiples of 40
um, 45 bumps in all. Power and ground alternate in a checkerboard, power
where the column and row indices add up to an even number. The six bumps
over kiln_mip carry VDD_MIP in place of VDD. The map is listed below, north
row first (P is VDD, M is VDD_MIP and G is VSS).

=========  ====  ====  ====  ====  ====  ====  ====  ====  ====
y (um)     11    51    91    131   171   211   251   291   331
=========  ====  ====  ====  ====  ====  ====  ====  ====  ====
166        P     G     P     G     P     G     P     G     P
126        G     P     G     P     G     P     G     P     G
86         P     G     P     G     P     G     P     G     P
46         G     P     G     P     G     M     G     P     G
6          P     G     P     G     M     G     M     G     P
=========  ====  ====  ====  ====  ====  ====  ====  ====  ====

VDD has 20 bumps, VDD_MIP 3 and VSS 22. Each bump feeds the wide M9 strap
under its pad, the power strap 4 um west of the bump and the ground strap
4 um east. The feed points stand in signoff/kiln_rmd_bumps.toml, generated
by scripts/bumps.py.

3.3 Power and IR drop
---------------------

The power figures are listed below. The peak is the all-matrix 4x4 phase
of the bench's workload run, where the array, SATD and a weight macro are
busy every cycle. Every figure rests on the kit's typical-only SRAM models
and is an estimate.

=============================================  ==================  =====================
Item                                           Figure              Source
=============================================  ==================  =====================
Peak at TT, plan (macros as the specification  59.0 mW VDD,        Implementation plan,
gives them, logic by cell count)               15.0 mW VDD_MIP     section 4.2
Workload peak window, sign-off's power check   103.0 mW, 56.9 mW   Run r50
                                               of it in the
                                               macros and
                                               kiln_mip
kiln_mip alone, its own sign-off               24.97 mW            Run r49
Static drop at the peak window, top            VDD 1.37%, VSS      Run r50
                                               1.79%, VDD_MIP
                                               0.70%
Static drop at the peak window, kiln_mip       VSS 0.24%,          Run r46
                                               VDD_MIP 0.22%
=============================================  ==================  =====================

The specification allows 3% static drop per rail at 1.25 times peak
power. The drops of the two levels add, so the block shares its limit as
2.0% for the top, from the bumps to the cells, and 0.4% for kiln_mip,
from its M7 pins to its cells (implementation plan, section 4.4). Scaled
to 1.25 times the peak window, the sums of the top's drops in run r50 and
kiln_mip's in run r46 are VDD 1.71%, VSS 2.53% and VDD_MIP 1.14%. The
drop from the package to the bumps is the chip's.

4 Clocks
========

4.1 Core clock
--------------

clk enters at the southwest corner, on the south edge (x = 1.93 um, M5), and
runs at 1.0 GHz. The block's tree starts at the pin, so the encoder's spine
drives the pin itself. The arrival of clk at the block's registers,
measured from the pin, is listed below. The figures are late arrivals
with the constraints' 5% derate, which the view sessions
(flow/scripts/views.tcl) printed on the final, extracted databases, one
corner a session. The top's rows are those of run r50. kiln_mip's rows
count from its own pin on its layout of run r46, and the last row adds
the pin's arrival of run r50 to them. They rest on typical-only
SRAM views and are estimates.

==================================================  ================  ================  ================
Arrival (ps)                                        SS                TT                FF
==================================================  ================  ================  ================
Top's 22,912 clk registers, mean                    320.9             257.4             224.1
Top's clk registers, earliest to latest             302.2 to 349.8    242.2 to 274.1    210.2 to 238.0
Top's six SRAM clock pins                           323.3 to 335.1    260.4 to 267.2    225.5 to 230.6
kiln_mip's clock pin (u_mip/clk)                    160.0             133.4             119.6
kiln_mip's 3,103 registers after its pin, mean      151.7             120.0             103.8
kiln_mip's registers after its pin, earliest to     123.7 to 189.6    98.1 to 152.0     85.1 to 133.6
latest
kiln_mip's weight macros after its pin              138.9 to 145.8    112.0 to 119.2    98.7 to 106.0
Both levels, earliest to latest register            283.7 to 349.8    231.5 to 285.4    204.7 to 253.2
==================================================  ================  ================  ================

The encoder should balance its spine against the mean arrival at the
top's registers (320.9 ps at SS), because the port budgets of section 5
count from it. Without the derate, the project's skew and insertion
script over both levels reads 345.4 ps of insertion and 75.4 ps of skew
at SS in run r50 (246.5 ps and 53.7 ps at FF), against the
specification's 350 ps and 80 ps, so both meet their targets at both
corners. kiln_mip's clock pin is driven from a branch of the top's trunk
that aims its registers' mean 25 ps before the mean of the top's.
Routed in run r50, they land 9.2 ps before it at SS (160.0 + 151.7 =
311.7 ps against 320.9, with the derate).

The sign-off clocks check of run r50 passes. The worst register clock
pin slew at TT is 55.3 ps against the limit of 60 ps, and port skew is
19.4 ps at most.

4.2 Register port clock
-----------------------

reg_clk (100 MHz) enters on the south edge (x = 30.73 um, M5) and clocks only
the register port and scan chain 16. It is asynchronous to clk, and every
crossing passes a two-flop synchronizer or the request and acknowledge
handshake (interface description, section 5.2).

5 Port timing
=============

The port budgets are listed below. They count from the mean arrival of the
port's clock at the block's registers (section 4.1), so the encoder meets
them by balancing its launching and capturing registers against that
arrival. Every input is timed as driven by BUFx4_ASAP7_75t_R and every
output as loaded with 5 fF.

=========================================  =====================  ==============
Ports                                      Modes                  Budget outside
=========================================  =====================  ==============
src_valid, src_type, src_data,             func, func_mip_off     0.40 ns
cand_ready, scan_en, scan_in[15:0]
src_ready, cand_valid, cand_data,          func, func_mip_off     0.50 ns
scan_out[15:0]
reg_req, reg_we, reg_addr, reg_wdata,      func, func_mip_off     4.5 ns
scan_in[16]
reg_ack, reg_rdata, scan_out[16]           func, func_mip_off     4.5 ns
Every port on clk or reg_clk               shift                  3.0 ns
rst_n, reg_rst_n, pwr_mip_iso_n            every mode             asynchronous
=========================================  =====================  ==============

The Liberty views give the same ports as arcs against the clk and reg_clk
pins. Their setup and hold constraints and clock-to-output delays include
the block's insertion, so a chip timed with them needs no latency
annotation on the block's clock pins. The asynchronous inputs carry only
a setup arc, which the model derives from the 1.0 ns bound that the
constraints put on their spread, and no hold arc. Each reset must be held
for at least three rising edges of its clock (section 6), and
pwr_mip_iso_n for at least 3 ns after each fall.

6 Resets
========

Every flip-flop has a synchronous reset, and each reset pin passes a
two-flop synchronizer. A reset takes effect at the third rising edge of its
clock after the pin falls, so the pin must stay low for at least three
rising edges, and the clock must run while it is low. Either reset may be
asserted alone, with the effects listed below (specification, section 6).

===========  ===========================================================
Reset        Effect at the ports
===========  ===========================================================
rst_n        src_ready and cand_valid are low from the third edge after
             the pin falls until the third edge after it rises. Tiles, commands, blocks in
             flight and unsent records are lost. Beats accepted before
             the reset takes effect are lost. kiln_mip is held in reset,
             so the weights must be reloaded (section 8). reg_ack stays
             low, and an access in progress completes after the reset on
             the reset register state.
reg_rst_n    reg_ack is low. An access already passed to the core
             completes there, and the next request waits for it. A weight
             load in progress must be restarted with a write of
             WEIGHT_ADDR.
===========  ===========================================================

A request in the first cycle after either reset ends is accepted as a new
access. No port accepts a transfer while the logic behind it is in reset.

7 VDD_MIP power sequence
========================

pwr_mip_iso_n comes from the chip's power controller and is asynchronous.
The clamps act on the pin itself, so isolation is immediate. While the pin
is low, kiln_mip is held in reset, WEIGHTS_READY reads 0 and WEIGHTS_LOST
is set. There is no retention, so the weights are reloaded after every
power-up. The power-down sequence is as follows:

1. Drive pwr_mip_iso_n low. Matrix modes in flight are dropped, and their
   blocks are ranked on the remaining modes.
2. Switch VDD_MIP off.

The power-up sequence is as follows:

1. Switch VDD_MIP on, with pwr_mip_iso_n still low and clk running. Keep
   the pin low until VDD_MIP is within range and for at least one rising
   edge of clk after that, so that every flip-flop with a reset in kiln_mip
   is reset. The datapath registers have no reset. In the project's
   power-cycle run, which makes every register of kiln_mip unknown at
   power-up, 4x4, 8x8 and 16x16 matrix modes after the reload match the
   reference model.
2. Drive pwr_mip_iso_n high.
3. Read STATUS until MIP_RESET reads 0 (within 24 cycles of clk).
4. Reload the weights (section 8).
5. Set CONTROL.WEIGHTS_READY, and CONTROL.MATRIX_EN if matrix modes are
   wanted.

The four blocks of the encoder may share one VDD_MIP rail. The rail may
then be switched off only while the isolation pins of all four are low.

8 Register access and weight load
=================================

Each access is a four-phase handshake on reg_clk, and one access is handled
at a time. The weights are loaded in the following sequence:

1. Write 1 to STATUS.WEIGHTS_LOST.
2. Write 0 to WEIGHT_ADDR.
3. Write WEIGHT_DATA 1,280 times, eight parts for each of the 160 words,
   part 0 first. Their layout is given in the specification, section
   3.5.1 (Weight layout).
4. Write 1 to CONTROL.WEIGHTS_READY, and read CONTROL back.

If WEIGHTS_READY reads 0, kiln_mip was reset during the load, and the load
must be repeated from step 1. A load interrupted by reg_rst_n must also be
restarted, because the part count after the reset is not known. To change
weights during traffic without mixing tables within a block, clear
CONTROL.MATRIX_EN before the load, and set it again only after every block
accepted before the clear was acknowledged has sent its records.

The load takes 1,284 accesses. At about eight reg_clk cycles an access, two
synchronizer passes each way, it takes about 0.1 ms (estimate).

9 Stream rules and throughput
=============================

A tile is sent as 256 source beats, 9 top-line beats and 9 left-column
beats in any interleaving, followed by its block commands, the last with
its last bit set. Every command of a tile must come before any beat of the
next tile. The block holds two tiles, so the stream can run one tile ahead
of the blocks being evaluated. A beat of the tile after that waits, with
src_ready low, until the older tile's buffer is released.

The stream cannot deadlock if the encoder keeps three rules:

* every tile ends with a command whose last bit is set, because the buffer
  is released only after that block;
* no beat of a tile is sent before the previous tile's last command;
* candidate records are accepted without waiting for src_ready, because the
  block stops taking commands while records wait.

Every command gives exactly three records, in command order. Records
without a mode have their valid bit clear (specification, section 3.7,
Ranking and candidate records).

A mode of a 16x16 block takes 32 cycles, of a 32x32 block 128, of an 8x8
block 8 and of a 4x4 block 2, for blocks of enough modes. Blocks with few
modes take longer, as the specification lists in section 4.2. A 16x16
block of one mode, and streams that mix regular and matrix 16x16 blocks,
run at 32 cycles per mode, also across tile changes (sign-off bench and
goals, run r50).

10 Scan
=======

The block has 17 scan chains of SDFH flip-flops, stitched by location after
placement. They are listed below with their lengths in run r50 (the
scan shift simulation of its final netlists, kiln_mip's from run r46).

=======  =========  =========  ===================================================
Chain    Clock      Length     Cells
=======  =========  =========  ===================================================
0 to 13  clk        1,636      Top logic; chains 0, 2, 3, 6, 10 and 13 have 1,637, chain 1 1,638
14       clk        1,551      kiln_mip's chain 0, scan_in[14] to scan_out[14]
15       clk        1,552      kiln_mip's chain 1, scan_in[15] to scan_out[15]
16       reg_clk    84         Register port
=======  =========  =========  ===================================================

scan_en high selects shift on every chain and opens every clock gate.
Shift runs at up to 100 MHz on both clocks, with both rails up and
pwr_mip_iso_n high, since chains 14 and 15 leave kiln_mip through its
clamps. Each flip-flop passes its inverted output (QN) to the next, so a
chain inverts its data once for each flip-flop. Chains never mix clocks
and need no lockup element. In the functional modes scan_en must be held
low.

11 kiln_mip
===========

kiln_mip is delivered with its own view set, for the owner of the top that
instantiates it. It has no clamps, switch or retention of its own, and its
outputs are isolated in the parent (upf/kiln_rmd.upf). Its pins face the
top's logic on its north edge, except the clock, reset and scan pins on its
west edge, as listed below from its abstract of run r46.

=====  =====  ================================================  =====  ==================
Edge   Layer  Ports                                             Pins   Span (um)
=====  =====  ================================================  =====  ==================
West   M4     rst_n, clk                                        2      y 50.03 to 50.12
West   M4     scan_en, scan_in, scan_out                        5      y 53.29 to 53.68
North  M5     bd_* (boundary)                                   87     x 12.11 to 20.36
North  M5     pv_* (input vector)                               100    x 20.46 to 29.96
North  M5     wt_* (weight read and write)                      530    x 37.16 to 87.95
North  M5     rd_* (reduced prediction store)                   90     x 100.43 to 108.97
North  M5     up_* (upsampling)                                 89     x 114.54 to 122.99
=====  =====  ================================================  =====  ==================

The positions are from kiln_mip's southwest corner, and every pitch is
0.096 um.

Its supply pins VDD_MIP and VSS are on M7, and the parent drops its M8 and
M9 straps onto them from the VDD_MIP bumps. The parent drives its clock pin
from an early tap of its own tree, so that kiln_mip's registers are clocked
with the parent's (section 4.1). Its port budgets count from the mean
arrival at its own registers, 0.40 ns on inputs and 0.45 ns on outputs, in
its modes func and shift.

12 Hand-off views
=================

``make handoff`` builds the views of both levels from the final databases
and the committed constraints and power intent, one folder per level
(build/handoff/kiln_rmd/ and build/handoff/kiln_mip/). A view is rewritten
only where its content changed, and SHA256SUMS in each folder lists them.
The files of kiln_rmd are listed below, and kiln_mip has the same set under
its own name, with the modes func and shift.

=============================  ================================================================
File                           Content
=============================  ================================================================
kiln_rmd.gds                   Layout, kiln_mip's GDS merged in, the SRAM macros referenced
                               as empty cells by their kit names (the kit has no layout for
                               them)
kiln_rmd.lef                   Abstract, pins and supply pins, every layer blocked
kiln_rmd_SS.lib, _TT, _FF      Timing model, func mode, one corner each
kiln_rmd_func_mip_off_SS.lib,  Timing model, func_mip_off mode
_TT, _FF
kiln_rmd.v                     Final netlist, without fillers, decaps and taps
kiln_rmd_pg.v                  Final netlist with supply pins, decaps and taps, without
                               fillers
kiln_rmd_SS.spef, _TT, _FF     Parasitics of the routed layout
kiln_rmd_func.sdc,             Constraints of each mode, written out with the port budgets'
_func_mip_off, _shift          reference registers resolved
kiln_rmd.upf                   Power domains, supplies and isolation
=============================  ================================================================

The views are made as follows:

* the timing models are written by OpenROAD's write_timing_model on the
  final database with its SPEF, one corner a session, from the mode's
  constraints without the input driving cell, which the model would
  otherwise count into every arc;
* the kit has one set of extraction rules, so the three SPEF files hold
  the same extraction under each corner's name;
* the committed constraints pick each port budget's reference register
  (the register nearest the mean clock arrival) when they are read; the
  hand-off constraints name that register, chosen with SS and FF loaded,
  so they can be read without the flow's scripts;
* the top's netlists are flat, so the clamps that the UPF names by their
  kiln_clamp instances (u_wt_clamp and the others) appear as cells named
  u_wt_clamp/bit_clamp[i].and_gate.

Every arc that involves an SRAM macro rests on the kit's typical-only SRAM
model, derated 10% each way at every corner, so those figures are
estimates at SS and FF. The top's views time kiln_mip through its Liberty
abstract, so they leave out paths inside kiln_mip, and the timing models
of both levels are abstracts of the routed layouts.

13 Read-back of the views
=========================

``make handoff-check`` reads each view once with the tool that consumes it.
It fails on a missing file, a figure that is not found, an unannotated
loaded net or a tool error, and it was seen to fail on a truncated SPEF, on
a LEF without the block's macro or without one of its pins, and on a GDS
without the weight macro (run r37).

* OpenSTA reads each level's netlist with its SPEF and the constraints of
  each mode, one session at SS and one at FF. The top links kiln_mip by its
  Liberty view.
* OpenROAD reads each LEF abstract into a harness, a small top that
  instantiates the block with one port per pin, places it with its pins
  and routes every net globally to the block's pins. OpenSTA times the
  harness with the block's Liberty views at SS and FF, and the check
  compares the pins of the LEF and of each Liberty view.
* KLayout opens each GDS and reports its top cell, its cell count and the
  references to each SRAM macro by name.

The check ran on the hand-off of run r50's final databases, with
kiln_mip's of run r46, and every item passed. The OpenSTA sessions are
listed below beside sign-off's own figures of the same mode and corner.

==========  ============  ==================  ==================  =========================  =======
Level       Mode          SS setup, hold      FF setup, hold      Sign-off, SS setup and     Result
                          (ps)                (ps)                FF hold (ps)
==========  ============  ==================  ==================  =========================  =======
kiln_mip    func          +11.5, +29.4        +79.5, +7.8         +13.2, +7.8                pass
kiln_mip    shift         +9013.9, +35.8      +9073.9, +4.3       +9013.2, +7.8              pass
kiln_rmd    func          +18.9, +3.0         +220.2, +2.9        +18.9, +2.9                pass
kiln_rmd    func_mip_off  +18.9, +3.0         +220.2, +2.9        +18.9, +2.9                pass
kiln_rmd    shift         +604.9, +13.7       +810.2, +2.9        +604.9, +2.9               pass
==========  ============  ==================  ==================  =========================  =======

The top's sessions equal sign-off's figures, and every loaded driver
has parasitics, since the final stage names nets apart from instances. kiln_mip's func setup
reads 1.7 ps under sign-off's, its shift setup 0.7 ps over it, and its
shift hold at FF 3.5 ps under it. These sessions read the hand-off SDC
of each mode without sign-off's case analysis of the scan ports, which
is one difference between the two that has not been traced further.

The power netlist of each level holds the plain netlist's instances and
its taps and decaps (kiln_mip 23,518, of them 8,444 taps and decaps;
the top 243,589, of them 110,350). The harness and KLayout
results are listed below.

==========  ==========================================  ============================================
Level       Harness (LEF placed and routed, Liberty     KLayout
            timed)
==========  ==========================================  ============================================
kiln_mip    903 pins in the LEF and in each Liberty     Top cell kiln_mip, 173 cells,
            view; 901 pins timed, scan_en has no arc    124.956 x 72.36 um, fakeram7_64x256
            in the func views                           referenced 3 times
kiln_rmd    341 pins in the LEF and in each Liberty     Top cell kiln_rmd, 239 cells,
            view; 328 pins timed, scan_en and the       340.74 x 170.37 um, fakeram_256x128 4,
            seven reserved candidate bits have no arc   fakeram7_128x64 2 and fakeram7_64x256 3
                                                        times, kiln_mip merged in once
==========  ==========================================  ============================================

Neither UPF file is read back. OpenROAD's read_upf, the one UPF reader on
the machine, stops at upf_version and knows no supply commands. The
top's UPF is parsed against the final database by the project's clamp
check (scripts/check_clamps.sh), and kiln_mip's by nothing.

14 Checks to repeat in the chip
===============================

The block's own sign-off does not cover its surroundings. The integration
owner should repeat the following checks:

* timing of the encoder logic against the port budgets (section 5) in the
  modes func, func_mip_off and shift, at the slow and fast corners;
* clock insertion at the southwest corner against the encoder's spine, and
  the skew between the encoder's registers and the block's port registers;
* crossing analysis with rst_n, reg_rst_n and pwr_mip_iso_n asynchronous and
  reg_clk asynchronous to clk;
* the chip UPF against the block's: VDD_MIP domain, isolation on
  pwr_mip_iso_n with low sense and clamp value 0, driven by the power
  controller and held low whenever VDD_MIP is off or ramping;
* static IR drop with the block's bump map and currents (section 3), since
  the block's 3% at 1.25 times peak covers only the path from its bumps to
  its cells;
* DRC and LVS of the chip with the block's GDS, with VSS joined across both
  domains, and the kit's SRAM layouts in place of the empty macro cells;
* a power cycle with weight reload, and isolation in mid-traffic, in the
  chip's own simulation.
