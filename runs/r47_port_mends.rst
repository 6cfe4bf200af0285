==============================================
r47 Register port and command queue mends
==============================================

This run lays out the RTL of commit f4c05c4, which mends two faults at
the ports, and judges both levels again. kiln_mip's sources did not
change, and its layout is that of run r46. The top was built from
synthesis on. The figures below are this run's.

1 Register access across a core reset
=====================================

The reg_clk side of kiln_regs learned of a core reset only by sampling
the synchronized reset level in the same two-flop synchronizer as done
and wb_full. A core reset of the minimum length lasts about four clk
cycles, less than a reg_clk period, so it could pass unsampled, and the
port then acknowledged the completion that it had sampled before the
reset, with the pre-reset read data, while the reset had erased the
write. An acknowledge already high also fell only at the third reg_clk
edge after the reset took effect, because reg_ack was registered once
more after the synchronizer.

The core now sets a reset mark in every cycle of its reset. The mark
crosses to reg_clk in place of the reset level, and the port echoes it
back. The core clears the mark once it sees the echo and 31 cycles have
passed since the reset, and runs no access while the mark is set. The
port takes a completion only while it sees the mark clear and gates
reg_ack with it directly, so an acknowledge falls within two reg_clk
edges. Where the mark hides an acknowledge before any reg_clk edge has
sampled it, the port raises the request again, so the access runs after
the reset on the reset register state. An access acknowledged at the
first or second edge after the reset took effect completed before it
and is not repeated. If reg_req is still high after the reset, reg_ack
rises again with the same reg_rdata.

The sign-off configuration lists the mark (clk to reg_clk) and its echo
(reg_clk to clk) as synchronizer crossings. The entry of done says why
done and the mark, which share a synchronizer, may be used together.
The crossing of the synchronized reset level to reg_clk is gone.

2 Beats of the next tile behind a waiting command
=================================================

Every beat passed kiln_ingest's input register and spare slot in order.
A block command in the input register waited while the four-entry
command queue was full, and the next tile's beats waited behind it
although their buffer was free. With five blocks in flight, eleven
commands of a tile were taken before its first block finished, and the
rest kept the next tile out until about eight blocks of work remained.
One-mode 16x16 streams ran at about 42 cycles per mode across tile
changes.

kiln_ingest now counts a tile's 274 line and source beats as they are
accepted. Every beat of a tile precedes its commands and every command
precedes the next tile's beats, so from the 274th beat to the tile's
last command the next beat is a command, and src_ready then also needs
a queue entry kept for it, counting commands still in the input
register or spare slot. An accepted command never stalls for the queue,
so a refusal for a full queue falls on the command itself, which
interface section 4.5 lists. The queue holds twelve commands, so a
tile of sixteen 16x16 commands is taken with five blocks in flight
before its first block ends. With eight entries the tile streams ran at
35.1 to 35.4 cycles per mode, with twelve or sixteen at 32.0.

3 Testbench
===========

The tests were written from the specification and the fault report, on
the RTL before the mend, and then run on the mended RTL.

* core_reset sweeps the fall of rst_n over a register access in steps
  of 1.3 ns, for writes and reads of LAMBDA, with reg_req dropped at the
  acknowledge or held two to five edges, after resets of three and of
  20 to 60 edges, at reg_clk periods of 10.0 to 10.3 ns and random
  phases against clk (524 cases, with the fault report's two cases as
  writes and reads). It reads LAMBDA back after each case and checks
  reg_ack during the reset, the outcome of accesses completed before
  and after it, the completion within 40 reg_clk cycles, the second
  acknowledge and its read data, and the fall of reg_ack.
* workload streams seven tiles of one-mode 16x16 blocks in raster order
  in three variants (sources first, lines first, and mixed angular,
  planar, DC and matrix blocks), and holds the rate from the first
  tile's last block to the last block to 32. FIGURE cycles_per_mode,
  which sign-off holds to 32, is the larger of the sustained phase and
  the tile streams.
* A refusal monitor in every run fails where src_ready is low for no
  reason of interface section 4.5, judged from the ports.

The results on the RTL before and after the mend are listed below.

==============================  ==================================  ================
Check                           Before                              After
==============================  ==================================  ================
Sweep, reg_ack during reset     fails (Case B: high at edge 3)      passes
Sweep, access after the reset   fails (Case A: LAMBDA 0x10, 0xdd    passes
                                expected)
Tile streams                    43.4 cycles per mode (fails)        32.0 in every
                                                                    variant
Refusal monitor                 fails in workload, core_reset,      no unlisted
                                stalls and gather                   refusal
==============================  ==================================  ================

The mixed variant first measured from the third block reached 32.07 to
32.15 cycles per mode with some seeds, with twelve or sixteen queue
entries. The delay was 8 cycles at a matrix block inside the first
tile, while the array queue had no lead yet over SATD, as after any
idle period (specification, section 4.2). The window therefore starts
at the first tile's last block. The second acknowledge, the read data
of repeated acknowledges and the fall of reg_ack were shown failing on
mutants of the mended kiln_regs in a scratch copy. The read-data half
of the check of accesses completed before the reset was not shown
failing on its own. The twelve sign-off runs now take about 41 s, over
the bench's 40 s note, since core_reset simulates 144 us in place of
16 us.

4 Few-mode rates
================

A probe in a scratch copy of the bench measured 8x8 and 4x4 streams
with few modes on the mended RTL, in raster and column order, at random
positions and at one repeated position, with angular, planar, DC and
matrix modes, with 16 seeds. The slowest streams repeat one position,
and their rate depends only on the block's column. The new queue
changes none of these figures, which the probe also ran on the RTL
before the mend. The specification's table, section 4.2, now gives the
ranges below.

==========  =====  =========  ========  =====================  ==========
Size        Modes  Lowest     Highest   Highest with matrix    Table
==========  =====  =========  ========  =====================  ==========
8x8         2      9.727      14.500    14.518                 9.7 to 14.6
8x8         3      8.000      9.667     9.697                  8.0 to 9.7
4x4         2      7.000      12.000    12.009                 7.0 to 12.1
4x4         4      3.500      6.000     6.014                  3.5 to 6.1
4x4         6      2.367      4.000     4.006                  2.3 to 4.1
4x4         8      2.082      3.000     3.007                  2.0 to 3.1
4x4         10     2.000      2.400     2.402                  2.0 to 2.5
4x4         12     2.000      2.083     2.057                  2.0 to 2.1
4x4         14     2.000      2.000     2.006                  2.0 to 2.01
==========  =====  =========  ========  =====================  ==========

These are the slowest streams tried, not a bound that was proved.
