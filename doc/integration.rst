==================================
kiln-rmd integration notes
==================================

1 Design
========

kiln_rmd is a hard block for the encoder. It takes source tiles and
neighbor lines on a 160-bit sample stream, returns three candidate records
per block on a 64-bit stream, and is configured over a 32-bit register port
on its own clock. Its matrix-intra partition, kiln_mip, runs on the
switchable supply VDD_MIP, and every output of that partition is clamped in
the always-on domain. The ports, records and registers are given in the
interface description, and the function in the specification.

2 Hand-off views
================

The views are built by make from committed files (``make handoff``). The
routed files of each level stand in build/LEVEL/final/, the timing views
and abstracts in build/LEVEL/views/, and the constraints and power intent
are committed sources. They are listed below.

=========  ================================================  ====================================
View       Files                                             Notes
=========  ================================================  ====================================
GDS        final/kiln_rmd.gds                                kiln_mip's GDS merged in
LEF        views/kiln_rmd.lef                                Abstract of the routed block
Liberty    views/kiln_rmd_SS.lib, _TT.lib, _FF.lib           One corner each, functional mode
Netlist    final/kiln_rmd.v, final/kiln_mip.v                Final netlists, scan included
SPEF       final/kiln_rmd.spef, final/kiln_mip.spef          ASAP7 has one extraction set
DEF        final/kiln_rmd.def, final/kiln_mip.def
SDC        constraints/kiln_rmd_func.sdc,                    One file per mode
           constraints/kiln_rmd_func_mip_off.sdc,
           constraints/kiln_rmd_shift.sdc
UPF        upf/kiln_rmd.upf                                  Domains, supplies, isolation
=========  ================================================  ====================================

The Liberty views carry the SRAM timing from typical-only models with a 10%
derate, so their macro arcs are estimates. The top's netlists are flat, so
the clamps that the UPF names by their kiln_clamp instances (u_wt_clamp and
the others) appear as cells named u_wt_clamp/bit_clamp[i].and_gate. The
design is not signed off, and the files carry the misses listed in the
README.

3 Clocks and resets
===================

clk (1.0 GHz) enters at the southwest corner, and reg_clk (100 MHz) on the
south edge. The two clocks are asynchronous to each other. The insertion
delay from the clk pin to any register or macro clock pin is to be at most
350 ps (not met yet, see the README), and the port budgets count from the
mean clock arrival at the port registers.

Every flip-flop has a synchronous reset, and each reset pin passes a
two-flop synchronizer. The following rules apply to the integration:

* each clock must run while its reset is asserted;
* a reset takes effect at the third rising edge of its clock after the pin
  falls, so the pin must stay low for at least three rising edges;
* transfers accepted before that edge are lost with the reset;
* either reset may be asserted alone (specification, section 6, Resets).

4 VDD_MIP power sequence
========================

pwr_mip_iso_n comes from the chip's power controller and is asynchronous.
The clamps act on the pin itself, so isolation is immediate. While the pin
is low, kiln_mip is held in reset, WEIGHTS_READY reads 0 and WEIGHTS_LOST
is set. The power-down sequence is as follows:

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
3. Read STATUS until MIP_RESET reads 0.
4. Reload the weights (section 6).
5. Set CONTROL.WEIGHTS_READY, and CONTROL.MATRIX_EN if matrix modes are
   wanted.

The four arrays of the encoder may share one VDD_MIP rail. The rail may
then be switched off only while the isolation pins of all four are low.

5 Stream rules
==============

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

6 Register access and weight load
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
CONTROL.MATRIX_EN before the load and set it afterwards.

The load takes 1,284 accesses. At about eight reg_clk cycles an access, two
synchronizer passes each way, it takes about 0.1 ms (estimate).

7 Throughput
============

The block is required to sustain the rates listed below at 1.0 GHz, for any
mix of modes, with no idle cycle between blocks while commands are queued.

==========  ================  ============
Block size  Cycles per mode   Time a mode
==========  ================  ============
4x4         2                 2 ns
8x8         8                 8 ns
16x16       32                32 ns
32x32       128               128 ns
==========  ================  ============

A matrix product needed while the array queue is empty, as after an idle
period, delays the next mode by up to 16 cycles. The candidate stream
carries one record a cycle, so a block takes at least three cycles at the
output, which limits 4x4 blocks that request a single mode. A weight write
waits at most one matrix product time while the write buffer is full.

8 Checks to repeat in the chip
==============================

The block's own sign-off does not cover its surroundings. The integration
owner should repeat the following checks:

* timing of the encoder logic against the port budgets (0.4 ns in and
  0.5 ns out on the streams, 4.5 ns each way on the register port) in the
  modes func, func_mip_off and shift, at the slow and fast corners;
* clock insertion at the southwest corner against the encoder's spine, and
  the skew between the encoder's registers and the block's port registers;
* crossing analysis with rst_n, reg_rst_n and pwr_mip_iso_n asynchronous and
  reg_clk asynchronous to clk;
* the chip UPF against the block's: VDD_MIP domain, isolation on
  pwr_mip_iso_n with low sense and clamp value 0, driven by the power
  controller and held low whenever VDD_MIP is off or ramping;
* static IR drop with the block's bump map and currents (implementation
  plan, section 4.3), since the block's 3% at 1.25 times peak covers only
  the path from its bumps to its cells;
* DRC and LVS of the chip with the block's GDS, with VSS joined across both
  domains;
* a power cycle with weight reload, and isolation in mid-traffic, in the
  chip's own simulation.
