==================================
kiln-rmd microarchitecture
==================================

1 Units
=======

The data flow runs west to east. Every unit is one module in one file under
rtl/. SRAMs, clock gates, synchronizers and clamps are reached only through
their wrappers (kiln_sram_256x128, kiln_sram_128x64, kiln_sram_64x256,
kiln_clock_gate, kiln_sync, kiln_reset_sync, kiln_clamp).

=================  ========  ==========================================================
Unit               Level     Function
=================  ========  ==========================================================
kiln_ingest        top       Input register, beat decode, tile and neighbor writes,
                             block command queue, tile buffer ownership
kiln_srcmem        top       Four 256x128 macros, two tile buffers, two read ports
kiln_nbrmem        top       Two 128x64 macros, top lines and left columns, ping-pong halves
kiln_refgen        top       Reference gather, substitution, smoothing, reference register
                             (three slots), window selection to the lanes, DC sum,
                             boundary load into kiln_mip
kiln_coef          top       Angular phase and taps (fC, fG), planar weights
kiln_array         top       MULTIPLIERS signed 8x11 multipliers, operand mux, tap adder
                             tree, rounding and clipping
kiln_satd          top       Source fetch and transpose buffers, residual, 4x4 and 8x8
                             Hadamard, absolute sum, mode-bit cost
kiln_sorter        top       Keep decision wait, best three per block
kiln_sched         top       Block sequencing, reference slots and boundary halves, mode
                             order, matrix and angular interleave, weight write slots,
                             keep decision
kiln_candout       top       Candidate record queue and output stream
kiln_regs          top       Register port on reg_clk, four-phase handshake, register file,
                             weight assembly and write buffer
kiln_clamp         top       AND2 clamps on every kiln_mip output
kiln_mip           kiln_mip  Matrix-intra partition
kiln_mip_bdry      kiln_mip  Boundary store, downsampling, input vector p and pTemp[0]
kiln_mip_wmem      kiln_mip  Three 64x256 weight macros, 3:1 read mux
kiln_mip_upsample  kiln_mip  Double-buffered reduced prediction, linear upsampling
=================  ========  ==========================================================

2 Conventions
=============

Every module has clk and rst_n. rst_n inside the design is the synchronized,
synchronous, active-low reset from kiln_reset_sync. No flip-flop has an
asynchronous reset. Latencies are counted in cycles: a request in cycle t with
latency 3 gives data that can be used (registered) in cycle t+3. Shared
constants stand in rtl/kiln_pkg.sv.

A block of size N is presented to SATD as prediction beats of 8 samples,
sample i in bits [10i+9:10i]. The beat order is raster order inside 8x8
sub-blocks, and sub-blocks in raster order. A 4x4 block takes two beats, each
holding two rows (samples 0 to 3 the upper row). A transposed orientation
(horizontal modes, and matrix modes whose prediction is produced column-wise)
sends the beats of the transposed block. SATD forms the residual against the
source in the same orientation, which does not change the SATD.

3 Memory ports
==============

3.1 kiln_srcmem
---------------

Tile buffer b uses macros 2b and 2b+1. Column group g = u div 8 of row v is
at word 4v + (g div 2) of macro 2b + ((g + v) mod 2), sample u mod 8 in bits
[10i+9:10i], bits 127:80 zero. The macro of a group alternates from row to
row, so a reference column, and every sub-block of eight rows, is read half
from each macro. The two groups of an ingest beat still go to different
macros at the same word address.

====================  =====  =====  =========================================================
Port                  Dir    Width  Function
====================  =====  =====  =========================================================
wr_en                 in     1      Write both macros of buffer wr_buf at wr_addr
wr_buf, wr_addr       in     1, 8
wr_even, wr_odd       in     80     Group 2(k mod 4) and group 2(k mod 4)+1 of ingest beat k,
                                    exchanged between the macros in odd rows (wr_addr bit 2)
ra_en                 in     1      Read port A (SATD), never refused
ra_buf, ra_odd        in     1, 1   ra_odd selects macro 2b+1, set by the reader to (g + v) mod 2
ra_addr               in     8
ra_data               out    80     Latency 3 (SRC_READ_LATENCY)
rb_req                in     1      Read port B (reference gather)
rb_buf, rb_odd        in     1, 1   As ra_odd
rb_addr               in     8
rb_gnt                out    1      Same cycle; refused when port A reads the same macro
rb_data               out    80     Latency 3 after a granted request
====================  =====  =====  =========================================================

A write never meets a read of the same buffer, because a buffer is written
only after its release.

3.2 kiln_nbrmem
---------------

Macro 0 holds top lines and macro 1 left columns. Half b of a macro is words
64b to 64b+63. Sample T[4w+s] of half b is in word 64b+w, bits [16s+9:16s].

================  =====  =====  =========================================================
Port              Dir    Width  Function
================  =====  =====  =========================================================
wr_req            in     1      Write request from the ingest beat buffer
wr_sel, wr_addr   in     1, 7   Macro (0 top, 1 left), word
wr_data           in     64
wr_gnt            out    1      Same cycle; refused when a read uses the macro
rd_en             in     1      Read (reference gather), never refused
rd_sel, rd_addr   in     1, 7
rd_data           out    64     Latency 3 (NBR_READ_LATENCY)
================  =====  =====  =========================================================

4 Unit interfaces
=================

4.1 kiln_ingest to kiln_sched and kiln_satd
-------------------------------------------

================  =====  =====  =========================================================
Port              Dir    Width  Function
================  =====  =====  =========================================================
cmd_valid         out    1      A block command is at the head of the queue
cmd_ready         in     1      sched takes it
cmd_modes         out    67     Regular mode mask
cmd_matrix        out    32     Matrix mode mask
cmd_x4, cmd_y4    out    4, 4
cmd_size          out    2
cmd_last          out    1      Last block of the tile
cmd_tag           out    8
cmd_buf           out    1      Tile buffer and neighbor half of the block
rel_valid         in     1      From kiln_satd: release tile buffer rel_buf
rel_buf           in     1
================  =====  =====  =========================================================

4.2 kiln_sched and kiln_satd
----------------------------

kiln_satd takes its work from three queues: mode descriptors (eight), beats
from the array side (ARR_FIFO_DEPTH, 24) and beats from kiln_mip
(MIP_FIFO_DEPTH, 8). Regular modes (planar, DC, angular) take their beats from
the array queue and matrix modes from the kiln_mip queue, in descriptor order.
kiln_satd pops a beat only when it holds the source for it, so it may stall.
sched pushes a beat only against a credit: it counts beats pushed or in flight
towards each queue and never exceeds the queue's depth, and each pop returns a
credit. Because the queues decouple the two sides, the array can run ahead of
SATD during matrix drains and DC, and a matrix product can be computed while
SATD works through the queued beats. A block with no mode to evaluate is
pushed as one descriptor with ds_empty set, which gives its three invalid
records.

================  =====  =====  =========================================================
Port              Dir    Width  Function
================  =====  =====  =========================================================
ds_valid          in     1      Push a descriptor, at the latest when its first beat is
                                pushed towards kiln_satd
ds_ready          out    1      The descriptor queue has room
ds_buf            in     1      Tile buffer
ds_x4, ds_y4      in     4, 4
ds_size           in     2
ds_transposed     in     1      Beats are of the transposed block
ds_matrix         in     1      Beats come from the kiln_mip queue
ds_mode           in     7      Regular mode or matrix mode k
ds_tag            in     8
ds_last_mode      in     1      Last descriptor of the block
ds_last_block     in     1      Block is the last of its tile
ds_empty          in     1      No beats; closes the block
arr_valid         in     1      Push a beat into the array queue
arr_data          in     80
arr_pop           out    1      A beat left the array queue (credit return)
mip_valid         in     1      Push a beat into the kiln_mip queue
mip_data          in     80
mip_pop           out    1      A beat left the kiln_mip queue (credit return)
lambda            in     8
rel_valid         out    1      Release tile buffer rel_buf (to kiln_ingest)
rel_buf           out    1
================  =====  =====  =========================================================

In steady state kiln_satd consumes one beat in every cycle. It reads the
source of the next sub-block ahead (three sub-block buffers, because a
transposed sub-block needs all eight rows before its first beat). For 4x4 and
8x8 blocks the source is read once per block and kept for all its modes.

4.3 kiln_satd to kiln_sorter to kiln_candout
--------------------------------------------

================  =====  =====  =========================================================
Port              Dir    Width  Function
================  =====  =====  =========================================================
cs_valid          out    1      One result per descriptor, in order
cs_cost           out    28
cs_matrix         out    1
cs_mode           out    7
cs_tag            out    8
cs_size           out    2
cs_x4, cs_y4      out    4, 4
cs_last_mode      out    1
cs_empty          out    1      No cost; closes the block
kp_valid          in     1      Keep decision of the oldest matrix mode not yet decided
kp_keep           in     1      From sched; a matrix cost waits in the sorter for it
rec_valid         out    1      sorter to candout, one record per cycle
rec_data          out    64     Candidate record
blk_sent          out    1      candout: the rank 2 record of a block was accepted
================  =====  =====  =========================================================

sched starts a block only while fewer than four blocks have been started and
not sent (CAND_BLOCKS), so kiln_candout (12 records) never refuses a record.

4.4 kiln_regs
-------------

==================  =====  =====  =====================================================
Port                Dir    Width  Function
==================  =====  =====  =====================================================
matrix_en           out    1      CONTROL.MATRIX_EN
weights_ready       out    1      Effective CONTROL.WEIGHTS_READY
lambda              out    8
wb_full             out    1      The write buffer holds a word
wb_addr             out    8
wb_data             out    256
wb_take             in     1      sched wrote the word to its macro this cycle
mip_in_reset        in     1      kiln_mip is held in reset
mip_isolated        in     1      Synchronized isolation state
blk_sent            in     1      Counts BLOCKS
==================  =====  =====  =====================================================

4.5 kiln_mip
------------

Every output of kiln_mip passes a clamp in the top. All ports are flat
vectors, because the partition is hardened.

==================  =====  =====  ======================================================
Port                Dir    Width  Function
==================  =====  =====  ======================================================
bd_we               in     1      Store 8 boundary samples of a block
bd_half             in     1      Reference half of the block
bd_side             in     1      0 top (refT), 1 left (refL)
bd_group            in     2      Samples 8 bd_group to 8 bd_group + 7
bd_size             in     2      Block size code
bd_data             in     80
pv_half             in     1      Select the input vector of a half
pv_transposed       in     1      and orientation
pv_data             out    88     p[i] in bits [11i+10:11i], two's complement
pv_ptemp0           out    10     pTemp[0]; both valid PV_LATENCY after the select
wt_we               in     1      Write a weight word (never with wt_re)
wt_waddr            in     8
wt_wdata            in     256
wt_re               in     1      Read a weight word
wt_raddr            in     8
wt_rdata            out    256    In the cycle after wt_re (WT_READ_LATENCY 1), not registered
rd_we               in     1      Store a word of reduced prediction
rd_buf              in     1      Reduced buffer
rd_word             in     4      Word q of the product (section 3.5.1 of the specification)
rd_half             in     1      Boundary half the product belongs to
rd_size             in     2
rd_transposed       in     1
rd_data             in     80     Eight outputs (class 0) or four in bits 39:0
up_en               in     1      Compute one beat of reduced buffer up_buf
up_buf              in     1
up_beat             in     7      Beat index, 0 to N N / 8 - 1
up_data             out    80     UP_LATENCY cycles after up_en
scan_en             in     1
scan_in             in     2
scan_out            out    2
==================  =====  =====  ======================================================

Beats are computed independently, so a drain may pause between beats and
the next drain may follow in the next cycle. bd_half, pv_half and rd_half
name a boundary half of kiln_mip, which is not the reference slot of the
block (section 4.6). The boundary half used by a reduced buffer stays loaded
until the last drain of its block has been requested.

4.6 Reference slots and boundary halves
---------------------------------------

kiln_refgen holds the references of three blocks in three reference slots
of 129 samples, each with its DC value and planar corners. kiln_sched
assigns the slots to blocks in turn and keeps the state of each block (mode
mask, matrix requests, beat counts) in the same slot. A block is accepted
when its slot is free, fewer than CAND_BLOCKS blocks are unsent, and the
gather can take a command. So the gather works up to two blocks ahead of
the block that SATD is evaluating.

The gather takes a new command in the cycle after the last request of the
previous one has been granted. Its return pipeline carries the slot, size
and position with each word, and the DC sum and corner samples have one
register set per slot, so the final step of one gather overlaps the
requests of the next. A 16x16 block inside the tile needs 37 requests (5
top words and 32 left rows), and the next gather starts 38 to 45 cycles
after it, depending on refusals by read port A.

kiln_mip has two boundary halves, and its ports are unchanged. kiln_sched
gives a boundary half, in block order, to each block that requests matrix
modes, and frees it in the cycle after the last drain of that block has
been requested, or when every matrix mode of the block has been skipped.
When the half is free and the block is gathered, kiln_refgen copies the
unfiltered boundary from the block's reference slot into the half (the
boundary load). The gather no longer writes kiln_mip. The load takes one
bd_we write for a 4x4 block, two for 8x8, four for 16x16 and eight for
32x32, in the chunk order and format of section 4.5, and uses no array
cycle. A matrix mode is issued to the product engine only after its
block's boundary load, and its product entry carries the boundary half
(pv_half, rd_half).

The interface between kiln_sched and kiln_refgen is listed below. Signals
not listed keep their function, with a slot number where they named a
reference half.

================  =====  =====  =========================================================
Port              Dir    Width  Function
================  =====  =====  =========================================================
gs_valid          in     1      Start the gather of a block
gs_busy           out    1      The gather cannot take a command (a request is pending
                                and not the last of its block)
gs_slot           in     2      Reference slot, 0 to 2
gd_valid          out    1      The block in gd_slot is gathered, DC and corners written
gd_slot           out    2
bl_valid          in     1      Load the boundary of slot bl_slot into kiln_mip half
                                bl_half
bl_slot           in     2
bl_half           in     1
bl_size           in     2
bl_done           out    1      The last bd_we of the load was sent
is_slot           in     2      Slot read by a regular beat (window, DC, planar corners)
================  =====  =====  =========================================================

A reference slot is released when every beat of its block has been pushed
towards kiln_satd and its boundary load is done. A boundary half is
rewritten only from the cycle after the last drain request of the block
that used it, so the boundary reuse of two blocks with matrix modes in a
row is kept as before. The keep record of a matrix mode opens at its
block's boundary load instead of at its first weight read, so an isolation
pulse between the load and the product drops the mode (specification,
section 5.2).

5 Wrappers
==========

The wrappers and their ports are listed below. SRAM read data appears in the
cycle after ce with we low and holds until the next access.

==================  ============================================================================
Wrapper             Ports
==================  ============================================================================
kiln_sram_256x128   clk, ce, we, addr[7:0], wdata[127:0], rdata[127:0] (fakeram_256x128)
kiln_sram_128x64    clk, ce, we, addr[6:0], wdata[63:0], rdata[63:0] (fakeram7_128x64)
kiln_sram_64x256    clk, ce, we, addr[5:0], wdata[255:0], rdata[255:0] (fakeram7_64x256)
kiln_clock_gate     clk, enable, test_enable, gated_clk (ICGx1_ASAP7_75t_R)
kiln_sync           #(WIDTH, RESET_VALUE) clk, rst_n, d[WIDTH-1:0], q[WIDTH-1:0], two stages
kiln_reset_sync     clk, rst_n_in (pin), rst_n_out; two stages, no reset of their own
kiln_clamp          #(WIDTH) enable, d[WIDTH-1:0], q[WIDTH-1:0] (AND2x2_ASAP7_75t_R each bit)
==================  ============================================================================

kiln_regs has, besides section 4.4, the ports clk, rst_n, reg_clk, reg_rst_n
(synchronized in the top), the register port pins and scan_en for its clock
gates. kiln_refgen, kiln_array, kiln_satd, kiln_sorter, kiln_candout and
kiln_mip also take scan_en, which drives the test enable of their clock gates.
Their register banks are written through one gate per entry or group
instead of a hold multiplexer on every bit, because ASAP7 has no flip-flop
with an enable. The top synchronizes pwr_mip_iso_n with kiln_sync, registers
mip_rst_n = rst_n and the synchronized pin, and feeds the raw pin to the
clamps.

6 Timing rules of the built units
=================================

The units keep the contracts above with the following additions, which the
testbench exercises.

* kiln_sched keeps a local queue of four descriptors in front of kiln_satd,
  so a regular beat can reach the array queue before its descriptor.
  kiln_satd holds such beats until the descriptor arrives. Matrix drains
  wait for their descriptor.
* A reference slot is released when every beat of its block has been
  pushed towards kiln_satd and its boundary load is done. Every read of
  the slot and its DC value ends before that push.
* Reduced words wait in the array's queue (RD_FIFO_DEPTH) until their
  reduced buffer has been drained, so rd_we comes from the queue head.
* A drain may start before its product has finished, once the reduced rows
  that its beats read are stored. Transposed products finish first.
* A matrix mode is issued to the product engine as soon as its block's
  boundary load is done, and the matrix condition of the specification
  (section 4.3) is sampled then.
* kiln_satd returns a credit (arr_pop, mip_pop) one cycle after the pop,
  and a result (cs_valid) 26 cycles after a descriptor's last beat.
* kiln_ingest holds a block command until the one-beat neighbor buffer is
  empty. kiln_regs clears the write buffer's full flag while kiln_mip is in
  reset, because the word cannot be written then.
* A reduced buffer may be refilled from the cycle of its last beat request,
  and a boundary half reloaded from the cycle after it.

7 Rate of 16x16 blocks
======================

7.1 Limits
----------

A 16x16 block of M modes has 32 M SATD cycles. Four resources must fit
into that time, as listed below for a block inside the tile (bx and by
above 0).

==========================  ==================================  ==========================
Resource                    Use per block                       Fits when
==========================  ==================================  ==========================
SATD                        32 M beats                          Always (sets the rate)
Array                       32 per planar or angular mode,      Always
                            16 per matrix product, none for DC
Each source macro           16 M SATD reads and at most 19      M of 2 or more
                            gather reads (of 37)
Gather                      37 requests, 38 to 45 cycles        M of 2 or more
==========================  ==================================  ==========================

The layout of section 3.1 is what keeps the source macros within this
limit. With the odd groups on one macro, the left column of a block at
bx = 16j would lie on that macro, which would then serve 32 SATD reads and
35 gather reads in the 64 cycles of a two-mode block.

The latency chain is the second limit. A block's first beats must be in
the array queue, and its first source sub-block in SATD, when the previous
block's last beat is consumed. With slot release at the end of the block
two places ahead (E(n-3) below), block n is gathered about 45 cycles after
E(n-3), which is two block times before its first beat is needed. Its
angular beats then fill the array queue during the previous block's matrix
drain, and its product runs in the array cycles that the queue leaves, so
the product is complete before its drain. Two slots would not be enough.
The gather would end only about 20 cycles before the block's first beat,
and the array would then need 32 cycles for the angular mode and 16 for the
product before the matrix drain could start, about 12 cycles late in every
block of one angular and one matrix mode.

The boundary half of block n is the one that block n-2 used. It is free
about 10 cycles before block n-2's last beat, and the load, the input
vector and the product of block n then follow within the next block time.

7.2 Expected rate by mode list
------------------------------

The rates below are derived by cycle count for sustained streams of 16x16
blocks. They are estimates, not yet simulated. Positions are random, as in
the testbench, unless stated.

======================================================  ================  ==================
Mode list per block                                     Cycles per mode   Bound
======================================================  ================  ==================
One mode of any kind, blocks on the left tile edge      32
One mode of any kind, blocks inside the tile            38 to 41          Gather requests
One mode of any kind, random positions                  about 35          Gather requests
Two modes: angular and matrix, angular and DC,          32
DC and matrix, two angular, two matrix
Three to eight modes, with or without planar and DC     32
======================================================  ================  ==================

A block of exactly one mode misses the rate. Its 32 source reads and up to
41 gather requests exceed the 32 cycles of the mode, and the two source
macros have 64 read slots in that time against 69 reads, so no order of
requests reaches 32 cycles. Meeting it would take a store of the left
reference columns outside the source macros. The specification states the
condition (section 4.2 of the specification).

For a list with matrix modes the boundary load of the next block must end
before its first product. A block of one transposed matrix mode leaves
about 4 cycles of margin there, and every longer list leaves at least 36.

The all-matrix 4x4 phase keeps 2 cycles per mode: its blocks have 32
matrix modes, so a boundary half is free about 60 cycles before the next
block's first product, and the single load write does not use the array
or a weight macro.

7.3 Cost
--------

The reference slots, the boundary load and the layout add the cells below
to the top, estimated from the register and multiplexer bits at the kit's
scan flip-flop (0.3645 um2) and two-input AND-OR (0.0875 um2) sizes, before
hold repair. kiln_mip is unchanged.

===========  ==================================================  ======  ======
Unit         Addition                                            Cells   um2
===========  ==================================================  ======  ======
kiln_refgen  Third slot: 1,290 flops, 33 clock gates             1,330   479
kiln_refgen  Three-way slot select of the window and projection  1,940   170
kiln_refgen  Boundary load select, 80 bits of 24 chunks          920     95
kiln_refgen  Overlapped gather: slot tags, DC sums, corners      120     28
kiln_sched   Third block slot, boundary half owners and flags    700     131
kiln_srcmem  Write group exchange, read macro select by row      170     16
Total                                                            5,180   919
===========  ==================================================  ======  ======

This is 5.7% of the top's cell count at synthesis and 5.9% of its cell
area.
