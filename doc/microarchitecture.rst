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
                             packed left columns, block command queue, tile buffer
                             ownership
kiln_srcmem        top       Four 256x128 macros, two tile buffers, two read ports
kiln_nbrmem        top       Two 128x64 macros, top lines and left columns, ping-pong halves
kiln_refgen        top       Reference gather, substitution, smoothing, reference register
                             (two halves, two matrix slots), window selection to the lanes,
                             DC sum,
                             boundary load into kiln_mip
kiln_coef          top       Angular phase and taps (fC, fG), planar weights
kiln_array         top       MULTIPLIERS signed 8x11 multipliers, operand mux, tap adder
                             tree, rounding and clipping
kiln_satd          top       Source fetch and transpose buffers, residual, 4x4 and 8x8
                             Hadamard, absolute sum, mode-bit cost
kiln_sorter        top       Keep decision wait, best three per block
kiln_sched         top       Block sequencing, reference and boundary halves, mode order,
                             matrix and angular interleave, weight write slots, keep
                             decision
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

Tile buffer b uses macros 2b (even column groups) and 2b+1 (odd column
groups). Column group g = u div 8 of row v is at word 4v + (g div 2) of macro
2b + (g mod 2), sample u mod 8 in bits [10i+9:10i].

Columns 15, 31 and 47, the left columns of the 16x16 blocks inside the tile,
are also stored packed. Bits [80+10j+9:80+10j] of the word of row 4r+3 and
group g = 1, 3 or 5 hold column 8g+7 of row 4r+j, j = 0 to 3, so a left
column of 2N rows takes N/2 reads instead of 2N. kiln_ingest holds rows 4r
to 4r+2 of the three columns in 90 flip-flops until row 4r+3 arrives. The
same 40 bits are also written into bits 119:80 of the even macro's word
at the same address (group g - 1), so either macro of the buffer can serve
a packed word. Bits 127:80 of every other word are not read.

====================  =====  =====  =========================================================
Port                  Dir    Width  Function
====================  =====  =====  =========================================================
wr_en                 in     1      Write both macros of buffer wr_buf at wr_addr
wr_buf, wr_addr       in     1, 8
wr_even, wr_odd       in     80     Group 2(k mod 4) and group 2(k mod 4)+1 of ingest beat k
wr_column             in     40     Packed column 16(k mod 4)+15, bits 119:80 of both macros
ra_en                 in     1      Read port A (SATD), never refused
ra_buf, ra_odd        in     1, 1
ra_addr               in     8
ra_data               out    80     Latency 3 (SRC_READ_LATENCY)
rb_req                in     1      Read port B (reference gather), never refused
rb_buf, rb_odd        in     1, 1   Never the macro of port A in the same cycle
rb_addr               in     8
rb_data               out    80     Latency 3
rb_column             out    40     Bits 119:80 of the word, from the macro that served it
====================  =====  =====  =========================================================

kiln_refgen chooses port B's macro a cycle ahead from port A's request of
the next cycle, which kiln_satd holds in registers and gives as the ports
below (section 7.4.3). Port A's own ports follow one cycle later.

====================  =====  =====  =========================================================
Port                  Dir    Width  Function
====================  =====  =====  =========================================================
ra_ahead_en           out    1      From kiln_satd to kiln_refgen: ra_en of the next cycle
ra_ahead_buf          out    1      ra_buf of the next cycle
ra_ahead_odd          out    1      ra_odd of the next cycle
====================  =====  =====  =========================================================

A write never meets a read of the same buffer, because a buffer is written
only after its release (section 7.4.6).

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
from the array side (ARR_FIFO_DEPTH, 31) and beats from kiln_mip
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

sched starts a block only while fewer than five blocks have been started and
not sent (CAND_BLOCKS), so kiln_candout (15 records) never refuses a record.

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
name a boundary half of kiln_mip, which need not be the reference half of
the block (section 4.6).

The boundary is read at fixed cycles after a drain decision. With the
decision in cycle d (up_en in cycle d+1), kiln_mip_upsample reads the left
boundary samples in cycle d+2 and refT in cycle d+3. A bd_we write in cycle
w is visible from cycle w+2, and reaches the input vector from cycle w+3.
The input vector of a product whose first word is issued in cycle p is read
in cycle p+4.

4.6 Reference halves and boundary halves
----------------------------------------

kiln_refgen holds the references of two blocks in two reference halves of
129 samples, each with its DC value and planar corners, and two matrix
slots for the boundaries of blocks with matrix modes only (section
7.4.12). kiln_mip holds the boundaries of two blocks in two boundary
halves. The two sets are assigned separately.

kiln_sched gives a reference half or a matrix slot to each block as it
accepts it (section 7.4.12.1), and keeps each block's state (mode mask,
matrix requests, sequence number, issue flag) with its place. A block is
accepted when a place for it is free, fewer than CAND_BLOCKS blocks are
unsent and the gather is idle. A reference half
is released in the later of the cycle in which the last beat of its
block's last regular mode is issued and the cycle in which the block's
last descriptor is picked (section 7.4.4). Matrix drains read only the
boundary half, so a block that ends with matrix modes releases its
reference half before its drains, and a later block is gathered during
them.

The gather reads the top side of the block from two lists of source
words, even groups and odd groups, or from neighbor words in order, and
the left side from neighbor, packed or single-row words in order. It
presents at most one word a cycle, a top word first, each on a macro that
port A leaves free in that cycle, and a left word only after the last top
neighbor word (section 7.4.3). A 16x16 block inside the tile takes 13
requests (5 top words and 8 packed words).

kiln_sched gives the boundary halves in block order. When its matrix picker
reaches a block with a matrix mode still to decide and the matrix condition
holds, it waits for the next boundary half to be free and starts the
boundary load. kiln_refgen then copies the unfiltered refT and refL of the
block's reference half into the boundary half, eight samples a cycle in the
bd_we format of section 4.5. A side takes one write for 4x4 and 8x8 (a 4x4
side in bits 39:0), two for 16x16 and four for 32x32, so a load takes 2, 2,
4 or 8 cycles and uses no array cycle and no weight macro. bl_done comes
a cycle before the last write, and the block's matrix modes are issued
from the next cycle. The first product word is then issued a cycle after
the last write at the earliest and reads the input vector three cycles
later than the write reaches it (section 4.5). The DC sum is still taken from the gather, which no longer writes
kiln_mip. A block whose matrix condition fails before its load skips its
matrix modes and takes no boundary half.

A boundary half is free once its block has decided every matrix mode and
each issued mode has had its last drain decision. With that decision in
cycle d, the half may be written from cycle d+2 (section 4.5). kiln_sched
counts the decision in cycle d+1 and starts the next load in cycle d+2 at
the earliest, so the first write of that load comes in cycle d+4 and is
visible from d+6, after the upsampler's last read in d+3.

The interface between kiln_sched and kiln_refgen is listed below. Signals
not listed keep their function.

================  =====  =====  =========================================================
Port              Dir    Width  Function
================  =====  =====  =========================================================
gs_valid          in     1      Start the gather of a block into place gs_half
gs_half           in     2      Place: reference half 0 or 1, matrix slot 2 or 3
gs_busy           out    1      The gather cannot take a command
gd_valid          out    1      The block in gd_half is gathered, DC and corners written
                                for a reference half
gd_half           out    2
bl_valid          in     1      Load the boundary of place bl_slot into boundary half
                                bl_half
bl_slot           in     2
bl_half           in     1
bl_size           in     2
bl_done           out    1      The last bd_we of the load is sent in the next cycle
================  =====  =====  =========================================================

kiln_sched also takes rd_pending_half, the boundary half of the reduced
word at the head of the array's queue, so that it can count the drains of
each boundary half.

4.7 Keep records and closing a block
------------------------------------

kiln_sched keeps one record for every issued matrix mode, 32 in all, in
issue order. A record opens at the mode's first weight read and closes with
its keep decision five cycles after the mode's last sample has left
kiln_mip. It is marked dropped if kiln_mip is in reset (isolation or core
reset) at any cycle in between, or if the clean flag of its boundary half
is clear when it opens. The clean flag is set when the load of the half
starts and cleared by any cycle of kiln_mip reset after that. Every product
of a block starts before the block's last drain decision, so the flag is
read while the half still holds that block. The record is held per mode
until its decision, so freeing a boundary half or releasing a reference
half never changes a decision.

The last regular descriptor of a block is picked only after every matrix
mode of the block has been issued or skipped. It carries ds_last_mode when
the block issues no matrix mode, and a block with no mode left is closed by
one ds_empty descriptor. The closing descriptor carries ds_last_block, so
the tile buffer of a tile whose last block loses its matrix modes is
released after that descriptor's source reads, as for any other block.
The release comes when the data of the descriptor's last port A read has
landed (section 7.4.6), which for a 16x16 or 32x32 block is after the
last row of its last mode. A load in
progress when the matrix condition fails completes, and the block's
remaining modes are then skipped.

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
* A reference half is released in the later of two cycles: the one in
  which the last beat of its block's last regular mode is issued (at
  acceptance for a block with no regular mode), and the one in which the
  block's last descriptor is picked (section 7.4.4). Every read of the
  half ends within five cycles of the issue and the read of its DC value
  within eight, and the next gather's first write is visible eight cycles
  after the issue at the earliest.
* kiln_refgen never presents a port B request on the macro that port A
  reads in the same cycle, which it knows a cycle ahead from kiln_satd's
  ra_ahead_en, ra_ahead_buf and ra_ahead_odd. A top neighbor word and a
  left word are never presented in the same cycle, and a left word
  follows the last top neighbor word (section 7.4.3).
* A tile buffer is released when the data of the last port A read of the
  tile's closing descriptor has landed (section 7.4.6).
* Reduced words wait in the array's queue (RD_FIFO_DEPTH) until their
  reduced buffer has been drained, so rd_we comes from the queue head.
* A drain may start before its product has finished, once the reduced rows
  that its beats read are stored. Transposed products finish first.
* A matrix mode is issued to the product engine as soon as its block's
  boundary load is done, and the matrix condition of the specification
  (section 4.3) is sampled then.
* A product word takes the array cycle ahead of the regular beat at the
  head of the beat queue when no regular beat waits, when that beat is
  a DC beat, when it belongs to a later block (section 7.4.5), or when 13
  or more beats are pushed or in flight towards the array queue
  (STEAL_LEVEL). The level covers the eleven-cycle credit loop of the
  queue and two beats in reserve, so SATD never waits for a regular beat
  that a product word has displaced.
* kiln_satd returns a credit (arr_pop, mip_pop) one cycle after the pop,
  and a result (cs_valid) 26 cycles after a descriptor's last beat.
* kiln_ingest holds a block command until the one-beat neighbor buffer is
  empty. kiln_regs clears the write buffer's full flag while kiln_mip is in
  reset, because the word cannot be written then.
* kiln_ingest counts a tile's 274 line and source beats as they are
  accepted, so it knows when the next beat is a block command. From then
  until the tile's last command, src_ready also needs a free entry of the
  twelve-entry command queue, counting commands still in the input register
  or spare slot. An accepted command therefore never stalls for the queue,
  and the next tile's beats never queue behind it.
* kiln_regs sets a reset mark in every cycle of the core reset and clears
  it once the reg_clk side has echoed it and 31 cycles have passed. The
  port takes a completion only while it sees the mark clear, and gates
  reg_ack with it directly. An acknowledge that the mark hides before any
  reg_clk edge has seen it sends the request again, and the core runs no
  access while the mark is set.
* A reduced buffer may be refilled from the cycle of its last beat request.
  A boundary half may be written from the second cycle after the last drain
  decision of its block, and is loaded again from the second at the
  earliest.

The port B choice puts one new path across the floorplan, from kiln_satd's
ra_ahead registers (x of 205 um and above) to kiln_refgen's request
registers (x of 103 to 205 um). It replaces the path from port A's
registers through kiln_srcmem's grant back into kiln_refgen, and the
request registers drive kiln_srcmem and kiln_nbrmem as before. Its budget
at SS is listed below. It is held to 750 ps, three quarters of the period,
to leave room for the detours of a path that crosses two units. The
clock-to-output and logic figures are from the synthesized netlist with
ideal wires (run r35), and the wire is an estimate.

==============================================  ====
Item                                            ps
==============================================  ====
ra_ahead register, clock to output              51
Wire and buffers to kiln_refgen, up to 150 um   100
Busy macro, list choice, priority and count     446
update, 12 levels
Setup, and 5% OCV on the data path              45
Total                                           642
==============================================  ====

The either-bank grant of the first plan would have put port A's macro onto
the address select of both macros and onto the tag in the same cycle. With
the choice made a cycle ahead, kiln_srcmem's address select takes only
registered inputs, as before.

7 Rate of 16x16 blocks
======================

7.1 Limits
----------

A 16x16 block of M modes has 32 M SATD cycles. The resources below must fit
into that time. The figures are for a block inside the tile (bx and by of
16 or 32).

==========================  ==================================  ==========================
Resource                    Use per block                       Fits when
==========================  ==================================  ==========================
SATD                        32 M beats                          Always (sets the rate)
Array                       32 per planar or angular mode,      Always
                            16 per matrix product, none for DC
Odd source macro            16 M SATD reads, 3 top words and    M of 1 or more
                            up to 8 packed left words
Gather                      13 requests in 13 to 18 cycles,     M of 1 or more
                            each presented on a free macro
Reference half              Gather, then beats up to 31 ahead   M of 1 or more
                            of SATD, then release at the last
                            issue
==========================  ==================================  ==========================

Port A reads every cycle while a 16x16 block is evaluated. For a block
that is not transposed it reads eight rows on one macro and then eight
on the other. A transposed block sends its beats in the raster order of
the transposed block, so port A reads its two even-group sub-blocks, 16
rows on the even macro, and then 16 rows on the odd macro. kiln_refgen
knows port A's macro a cycle ahead and presents each gather word on a
macro that port A leaves free, so the 13 requests of an inner block take
13 cycles behind a block that is not transposed and at most 18 behind a
transposed one (section 7.4.3).

The reference half limits the rate through a loop of two blocks: block n+2
is accepted when block n releases its half, and its first beat must be
issued by the time block n+1's 32 beats are issued, 33 cycles after block
n's last beat. The half is released in the cycle of the block's last
regular issue, or at its last pick if that comes later (section 7.4.4),
and the loop then takes 27 to 32 cycles (section 7.4.7). With two modes
or more a block, the loop has 65 cycles or more, and a block that ends
with matrix modes releases its half before its drains.

A matrix product needs the boundary half freed by the block two matrix
blocks earlier, at its last drain decision. The load of 4 cycles, the
product of 16 words and, for a transposed mode, the storage of all 16
words must then end before the first drain beat is needed, 33 cycles after
the last drain decision d of that earlier block when every block has one
transposed matrix mode. The load starts in d+2, bl_done comes in d+6, the
product's words are issued from d+8 to d+23 and the drain starts in d+33,
on time (run r35). Longer lists leave at least 36 cycles more.

7.2 Rate by mode list
---------------------

The rates below were measured by simulation of sustained streams of 16
blocks of 16x16 at random positions, inside the tile, on the top row
(by = 0), on the bottom row (by = 48) and on the left edge (bx = 0), at
commit 31136e7. They stand outside the testbench, whose matrix_order run
measures the pairs of one angular and one matrix mode.

======================================================  ================  ==================
Mode list per block                                     Cycles per mode   Bound
======================================================  ================  ==================
One angular, planar or DC mode                          38.2 to 42.1      Reference half loop
One matrix mode, not transposed                         32.0 to 34.3      Gather, load and product
One matrix mode, transposed                             34.5 to 36.5      Gather, load and product
Two modes: angular and matrix, angular and DC,          32.0
DC and matrix, two angular, two transposed matrix
Three modes (two angular and one matrix)                32.0
Seven or eight modes with planar, DC and matrix         32.0
======================================================  ================  ==================

A stream of blocks of exactly one mode misses the rate, and the
specification states the figures (section 4.2 of the specification).
Section 7.4 gives the cause from a cycle trace and the change that is
planned to meet the rate.

The all-matrix 4x4 phase keeps 2 cycles per mode. Its blocks have 32
matrix modes, so a boundary half is free about 60 cycles before the next
block's first product, and its load of two writes does not use the array
or a weight macro.

7.3 Cost
--------

The top's synthesis (make kiln_rmd-synth, three threads) gives the cell
counts and areas below before the change (commit 0b480a1) and after it
(commit 31136e7). Areas are in um2, macros excluded, flops at their
synthesized size. kiln_mip is unchanged.

===========  =============  =============  ======  =======================================
Unit         Cells before   Cells after    um2     Change
===========  =============  =============  ======  =======================================
kiln_refgen  25,021         27,881         +271.7  Boundary load select and control,
                                                   packed column read, gather order
kiln_srcmem  2,346          2,906          +61.8   Packed column write and read data
kiln_ingest  5,113          5,549          +54.3   Column hold registers and write select
kiln_sched   6,199          6,276          +12.3   Boundary halves replace the kiln_mip
                                                   push counts
Other units  64,783         64,275         -53.3   RTL unchanged; kiln_array, kiln_satd,
                                                   kiln_sorter and kiln_coef moved
                                                   between the two synthesis runs
Total        103,462        106,887        +346.8
===========  =============  =============  ======  =======================================

The total is 3.3% more cells and 2.4% more cell area. With flip-flops at
scan size the top's cells grow from 15,675 to about 16,043 um2, and the
utilization of the frozen outline from 53.8% to about 54.4%.

7.4 Blocks of one mode
----------------------

This section is the design of the change for streams of 16x16 blocks of
exactly one mode, which is in the RTL. The design before the change was
traced in run r34 (commit d321171), which ran sustained streams of 14
16x16 blocks of one mode inside the tile (bx and by of 16 or 32), on the
top row and on the bottom row, with a cycle monitor on kiln_refgen,
kiln_srcmem, kiln_sched, kiln_array's queue and kiln_satd. The step times
after the change in sections 7.4.3 and 7.4.7 are derived from that trace,
and the measured rates are in section 7.4.10 (run r35).

7.4.1 Design before the change
~~~~~~~~~~~~~~~~~~~~

With one angular, planar or DC mode a block, the two reference halves
form a loop over two blocks. Block n+2 is accepted when block n releases
its half, and its first beat must be issued by the time block n+1's 32
beats are issued, 33 cycles after block n's last beat. The steps of that
loop for a block gathered while SATD reads every cycle are listed below,
counted from block n's last issued beat.

==============================================  ===============  =========================
Step                                            Cycles           Cause
==============================================  ===============  =========================
Last beat through the array into its queue,     11               Release counts pushes
count, release
Release to acceptance                           1
Acceptance to the first gather request          2
First to last of 13 requests (5 top words,      23 (12 to 31)    11 (0 to 19) refused by
8 packed words)                                                  port A on the odd macro
Last request to gathered (read, final step)     9
Gathered to the first issued beat               3                Pick, descriptor
Total                                           49 (38 to 57)    Limit 33
==============================================  ===============  =========================

The array therefore stops for 16 cycles in every second block (24 where
19 requests were refused), and SATD with it: the next descriptor is late,
and the first source sub-block is read 13 cycles after the descriptor.
The block of the other
half is gathered while SATD waits, with no refusal (23 cycles from
acceptance to gathered), and is ready before it is needed. Two blocks
take 80 cycles, 40.0 per block in the trace, and the testbench's streams
give 39.3 to 41.9 cycles per mode by block row and at random positions.
Angular, planar and DC give the same trace, because DC beats take the
array's issue slots like other beats. SATD waits 2.7 cycles per block for
a descriptor and 5.3 for its source.

A block of one matrix mode releases its reference half two cycles after
its pick, so the halves do not limit it. Its rate is set by the gather
(23 to 45 cycles from acceptance to gathered, 0 to 22 requests refused)
and by the limit of four blocks in flight: a block takes about 130
cycles from acceptance to its records, and in the trace the gather sat
idle with a free half for 43 cycles of ten blocks because four blocks
were unsent. The trace gives 35.2 cycles per block, and the testbench
33.9 to 36.1.

Two parts of the change were tried on the present RTL in the same run.
The release was counted at the array's issue (kiln_sched's push count fed
from is_beat and is_dc, which accepts the next block four cycles after the
last beat), and port B's grant was forced to 1, which gives a gather with
no refusal but wrong data, so the second and third columns below are for
timing only. The rates of those streams are listed below, in cycles per
mode.

=================  ========  ============  ============  ==============
Mode, block row    Present   Release at    Port B never  Both
                             issue         refused
=================  ========  ============  ============  ==============
Angular, inner     40.7      40.7          34.3          32.0
Angular, top       41.5      38.6          36.3          32.6
Angular, bottom    42.6      39.8          not run       32.0
Angular, left      42.9      not run       not run       32.0
Angular, corner    36.5      not run       not run       32.9
DC, inner          39.3      39.3          not run       32.0
Planar, inner      39.3      39.3          not run       32.0
Matrix, inner      35.5      35.5          32.3          32.3
Matrix, top        33.6      33.6          32.6          32.6
Matrix, bottom     36.2      36.2          not run       32.4
Matrix, left       33.9      not run       not run       32.3
Matrix, corner     32.6      not run       not run       32.6
=================  ========  ============  ============  ==============

The earlier release alone gains nothing inside the tile, because the
gather then starts while port A reads the odd macro for longer, and 19
requests are refused instead of 11. Neither part alone is enough. With
both, the top row still loses 0.6 cycles to its 17 requests in a row and
the corner block 0.9 to its 18, and matrix blocks wait for the limit of
four blocks in flight. With the release at issue and correct data, every
testbench run passed, with 32.0 cycles per mode in the workload and 2.0
in its peak phase.

7.4.2 Change by unit
~~~~~~~~~~~~~~~~~~~~

The changes by unit are listed below. They take a block of one angular,
planar or DC mode to 32 cycles at every position, and the fifth block in
flight takes the matrix case there. kiln_mip and its ports are unchanged,
and so are kiln_ingest, the two reference halves, the beat queues and the
order of evaluation.

==============  ==========================================================
Unit            Change
==============  ==========================================================
kiln_srcmem     The packed left column of section 3.1 is written into
                bits 119:80 of both macros of the buffer, at the same
                address and in the same write. Port B is never refused,
                because kiln_refgen never names the macro that port A
                reads in the same cycle, and rb_gnt is removed. rb_column
                still gives bits 119:80 of the macro that served the
                request.
kiln_satd       Port A's request passes two registers instead of one. The
                first is an output (ra_ahead_en, ra_ahead_buf,
                ra_ahead_odd) and names the macro that port A reads in
                the next cycle. The latency from ra_en to ra_data is
                unchanged, and kiln_satd's own read tracking takes one
                more stage.
kiln_refgen     The gather picks at most one request a cycle, one cycle
                ahead, from the top side and the left side of the block
                (section 7.4.3), and registers it. Each side keeps its
                own counts. The return path, the reference register
                writes and the DC sum are unchanged. bl_done comes a
                cycle before the last boundary write (section 4.6).
kiln_sched      The reference half is released once the last beat of the
                block's last regular mode has been issued and the block's
                last descriptor has been picked, whichever comes later
                (section 7.4.4). The array queue's push count is removed.
                Blocks in flight rise to five, with sequence numbers of
                four bits (section 7.4.5). A boundary half is loaded
                again in the cycle its drain count closes, a cycle
                earlier than before (section 4.6).
kiln_candout    15 records (CAND_BLOCKS of 5).
==============  ==========================================================

7.4.3 Gather order and port B
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gather reads the top side of the block and then, or alongside it,
the left side. The top side is either the source row above the block,
kept as a list of even groups and a list of odd groups, or neighbor
words in order (by = 0). The left side is a sequence of neighbor words
(bx = 0), packed words (bx of 16, 32 or 48) or single-row words, which
hold one sample of the left column each. Single-row words are used by
8x8 blocks at bx = 8, 24, 40 and 56 and by 4x4 blocks away from columns
15, 31 and 47. Each cycle kiln_refgen presents at most one word, chosen
by the rules below from the next word of each list.

===================  ===============  =============================================
Word                 Memory, macro    Presented when
===================  ===============  =============================================
Top source, even     kiln_srcmem,     Port A does not read the even macro of the
group                even             block's buffer in that cycle
Top source, odd      kiln_srcmem,     Port A does not read the odd macro of the
group                odd              buffer in that cycle
Top neighbor         kiln_nbrmem      Always
Left packed          kiln_srcmem,     Always, on the macro that port A does not
                     either           read, and on the odd macro when both are free
Left single-row      kiln_srcmem,     Port A does not read that macro in that cycle
                     its own
Left neighbor        kiln_nbrmem      Always
===================  ===============  =============================================

A top word goes before a left word. Between the two top lists, the one
with more words left goes first, the odd list on a tie. When the top
side is made of neighbor words, the left side starts only after the
last top word. Neighbor words and single-row words of both sides share
the holding registers of the return path (the previous neighbor slots,
the column stage and the DC sum's even group), so they must not
interleave. Source top words carry a whole chunk of eight samples and
touch none of them, so in every other pairing the two sides interleave
freely.

The choice for cycle t is made in cycle t-1 from kiln_satd's
ra_ahead_en, ra_ahead_buf and ra_ahead_odd, which are flip-flops and
name port A's macro in cycle t, and the chosen word is registered. A
word presented to kiln_srcmem is therefore always served, and no
combinational path runs from kiln_srcmem's arbitration into kiln_refgen
or kiln_nbrmem. nb_rd_en stays a flip-flop output, and kiln_nbrmem
still gives the gather priority over the ingest beat buffer in the same
cycle, as before. The timing budget of the new path is in section 6.

Port A reads the source of a 16x16 block that is not transposed in runs
of eight rows on one macro. A transposed block (horizontal modes and
transposed matrix modes) sends its beats in the raster order of the
transposed block, so port A reads source sub-blocks (0,0) and (1,0),
16 rows on the even macro, and then (0,1) and (1,1) on the odd macro.
Every 16x16 block starts on the even macro, because bx/8 is even. The
sub-block order of transposed blocks is kept. Reading them in the
source's raster order would halve the longest run, but it changes the
beat order of kiln_sched's issue, the projection fill of kiln_coef and
the drain order of kiln_mip, and the lists alone keep every case within
the limit.

The gather's first and last requests are counted below for a block of
one mode in each position, with port A at the least favourable phase.
The loop of section 7.4.1 adds 1 cycle for release and acceptance, 2 to
the first request, 9 from the last request to gathered and 3 to the
first beat, against a limit of 33.

=================  ========  ============================================  =====  ====
Block position     Requests  Worst phase of port A                         First  Loop
                                                                           to
                                                                           last
=================  ========  ============================================  =====  ====
Inside, bottom     13        Runs of eight, any phase: 13 in 13 cycles     12     27
row
Inside, behind a   13        16 even reads from the first request: odd     17     32
transposed block             groups 1, 3, 5 in cycles 0 to 2, packed
                             words 3 to 10, even groups 2, 4 in 16, 17
Left edge          13        Runs of eight: 13 in 13 cycles                12     27
Left edge, behind  13        Odd groups 1, 3 in cycles 0, 1, neighbor      17     32
a transposed                 words 2 to 10, even groups 0, 2 in 16, 17
block
Top row            17        9 neighbor words, then 8 packed words,        16     31
                             never waiting
Corner             18        9 top and 9 left neighbor words               17     32
=================  ========  ============================================  =====  ====

A matrix block gathers in at most 2 + 17 + 9 = 28 cycles from its
acceptance, within its 32.

7.4.4 Reference half release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reference half has an issue flag. A regular mode is marked as the
block's last regular mode when it is picked with no regular mode left
in the block's mask, and the mark travels with it in the beat queue.
The flag is set in the cycle in which the last beat of the marked mode
is issued, or at acceptance for a block that requests no regular mode.
The half is released in the first cycle in which the flag is set, or
the marked beat is issued, and the block's last descriptor has been
picked. Both events come in block order, so halves are still released
in turn.

The last beat can be issued before the block's last pick. An 8x8 block
of one angular mode and 16 matrix modes has its angular descriptor
picked after its matrix modes have been issued to the product engine,
and its 8 beats issue in about 8 cycles. Its 16 matrix descriptors
follow in pick order, and the local queue (4) and kiln_satd's descriptor
queue (8) hold at most 12 of them, so the last ones are picked only
after SATD has costed several more modes. The half is then released at
the last pick. A 4x4 block of planar and 32 matrix modes behaves in the
same way.

The release is safe because the next gather writes later than every
read of the released half. The last issued beat reads the half in the
projection fill three cycles after issue, in window stage 1 four cycles
after issue and its planar corners in window stage 2 a cycle later.
kiln_array reads the DC value of the half eight cycles after issue. The
next block is accepted in the cycle after the release at the earliest,
its first group is written at the end of the sixth cycle after its
acceptance and is visible eight cycles after the last issue, and its DC
value and corners are written at the end of its gather, more than 15
cycles after it. The boundary load copies from the reference half
before the block's matrix modes are issued, and the block's last
descriptor is picked only after them (section 4.7), so the load is
complete before the release.

7.4.5 Blocks in flight and sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

kiln_sched accepts a block only while fewer than CAND_BLOCKS = 5 blocks
are accepted and not sent, and kiln_candout holds 15 records, so it
still never refuses a record. A block takes about 130 cycles from
acceptance to its last record, so five blocks cover a window of 160
cycles at 32 cycles a block.

The sequence number orders blocks for the product policy of section
6. kiln_sched counts acceptances in four bits and stores the count with
the block's reference half. It is copied into every beat queue entry
and every product queue entry of the block. The product at the head of
the product queue may take an array cycle before the regular beat at
the head of the beat queue when that beat belongs to a later block,
that is when the beat's number minus the product's, modulo 16, is 1 to
4. Blocks in flight are at most five consecutive acceptances, so any
two numbers in flight differ by at most four, and four bits keep the
sign of the difference (three bits would take a difference of four for
minus four).

7.4.6 Tile release
~~~~~~~~~~~~~~~~~~

A tile buffer is released when the last port A read of the tile's
closing descriptor has returned its data, not when the descriptor is
read. kiln_satd marks that read when it is issued and gives rel_valid
when its data lands, SRC_READ_LATENCY + 1 cycles after ra_en. 16x16 and
32x32 blocks read their source again for every mode, so a tile whose
last command is a 32x32 block at (0,0) is released only after the last
row of its last mode has been read. The next tile's writes into the
buffer, which use both macros, the column copy included, therefore
never meet a read of port A or port B.

7.4.7 Trace after the change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The loop of section 7.4.1 after the change is listed below, in cycles
from block n's last issued beat, for the favourable and the least
favourable phase of port A (section 7.4.3).

========================  =======  =======  =========  ======  ======
Step                      Inner,   Left     Top row    Corner  Inner
                          bottom   edge                        before
========================  =======  =======  =========  ======  ======
Release and acceptance    1        1        1          1       12
To the first request      2        2        2          2       2
First to last request     12, 17   12, 17   16         17      23
Last request to gathered  9        9        9          9       9
Gathered to the first     3        3        3          3       3
beat
First beat, after the     27, 32   27, 32   31         32      49
last
========================  =======  =======  =========  ======  ======

Every case meets the limit of 33 cycles. SATD also needs the first
source sub-block of block n+2, which is ready 14 cycles after the
descriptor with the second port A register, and the descriptor goes out
with the first beat at the latest. A first beat issued c cycles after
block n's last beat is therefore in time for SATD while the array runs
at least c - 19 beats ahead of it, 8 inside the tile and 13 on the
corner block, against 13 to 14 in the trace. The expected figures are
32.0 cycles per mode for angular, planar and DC at every position.

A matrix block gathers in 23 to 28 cycles, so the gather stops limiting
it. With four blocks in flight the timing-only trial of section 7.4.1
left 32.3 to 32.6 cycles per mode, and with five the window is 160
cycles against a latency of about 130, so the expected figure is 32.0.

The rates in section 4.2 of the specification change with the RTL:
one-mode 16x16 blocks to 32, and the short 8x8 and 4x4 lists, which the
limit of blocks in flight sets, to the figures measured when the RTL is
built.

7.4.8 Cost
~~~~~~~~~~

The top's synthesis (make build/kiln_rmd/synth/kiln_rmd.v, four threads)
gives the cell counts and areas below before the change (the RTL of
commit d321171) and after it (run r35). Areas are in um2, macros
excluded, flops at their synthesized size.

===========  =============  =============  ======  =======================================
Unit         Cells before   Cells after    um2     Change
===========  =============  =============  ======  =======================================
kiln_candout 1,466          1,861          +75.1   Three more records
kiln_refgen  27,921         27,986         +8.3    Group lists, side counts, word choice;
                                                   bl_done a cycle earlier
kiln_satd    29,749         29,832         +6.6    Second port A register
kiln_sched   5,965          5,872          -16.8   Push counts removed; issue flags,
                                                   last-regular flag, sequence numbers
                                                   of four bits
kiln_srcmem  2,906          2,810          -5.3    Port B grant removed
Other units  39,910         40,050         +24.5   RTL unchanged; kiln_sorter +193 cells,
                                                   kiln_coef -51, kiln_array -2, moved
                                                   between the two synthesis runs
Total        107,917        108,411        +92.4
===========  =============  =============  ======  =======================================

The total is 494 cells (0.5%) and 92.4 um2 (0.6%) more, against the
estimate of about 520 cells. 177 more flip-flops at scan size add about
13 um2, so the utilization of the frozen outline rises by about 0.2
points, an estimate until the next placement measures it. A third
reference half would add 1,290 register bits and 33 clock gates with the
selects on the window, fill and boundary load paths (about 3,400 cells,
about 55.0%).

7.4.9 Other cases
~~~~~~~~~~~~~~~~~

The column copy is written with its tile, and a buffer is written only
after its release (section 7.4.6), so port A and port B never read a
word that is being written.

Boundary reuse (design review R2 and R23) is unchanged. Reduced buffers
keep their own boundary halves.

A matrix mode dropped on isolation is decided as before, by its keep
record and the clean flag of its boundary half. Matrix modes are issued
only to the blocks that hold one of the two boundary halves, so a fifth
block in flight adds no undecided mode, and the 32 keep records stay.

The all-matrix 4x4 phase keeps 2 cycles per mode. Its blocks have no
regular mode, so their issue flags are set at acceptance and their
halves are released at their last picks, as before, and array and SATD
remain the bound.

The weight-write hold-off is unchanged. A one-mode matrix block at 32
cycles takes 16 product cycles, so the write buffer still finds a free
cycle within one product time.

A core reset clears the gather's lists and flags, the second port A
register, the issue flags and the record queue with the rest of the
core, and the column copy is tile data that is lost with the tiles, as
before. No new crossing is added.

Neighbor writes (design review R4) still wait for cycles that the gather
leaves free. The longest run of neighbor reads stays 18 cycles, on the
corner block.

7.4.10 Measured rates
~~~~~~~~~~~~~~~~~~~~~

The testbench's matrix_order run (seed 3) gives the figures below before
the change (commit 955788d) and after it (run r35), in cycles per mode.

==============================  ======  =====  =============================
Figure                          Before  After  Streams
==============================  ======  =====  =============================
cycles_per_mode_lists           41.06   32.00  Slowest 16x16 list of one to
                                               eight modes, nine kinds
cycles_per_mode_one_top         40.50   32.00  One mode, top row
cycles_per_mode_one_bottom      41.94   32.00  One mode, bottom row
cycles_per_mode_one_inner       41.00   32.00  One mode, inside the tile
cycles_per_mode_pairs           32.00   32.00  One angular and one matrix
cycles_per_mode_8x8_two         16.07   13.34  8x8, two angular modes
cycles_per_mode_4x4_two         10.80   9.57   4x4, two angular modes
cycles_per_mode_4x4_four        5.46    5.20   4x4, four angular modes
cycles_per_mode_4x4_six         3.75    3.43   4x4, six angular modes
cycles_per_mode_one_phase       -       37.25  One mode, kinds mixed, with
                                               cand_ready stalls (7.4.11)
==============================  ======  =====  =============================

The first build of the change left one-mode matrix streams at 32.25 to
32.44. A block of one transposed matrix mode reuses the boundary half of
the matrix block two places before it, and its drain started one cycle
late, because the load began three cycles after the last drain decision
and bl_done came with the last write. Loading the half a cycle earlier
and giving bl_done a cycle earlier, both within the rules of sections 4.5
and 4.6, put the drain on time. Five blocks in flight are enough: before
that fix, a build with six gave the same figures as one with five.

7.4.11 Streams that mix regular and matrix blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With two reference halves and an array queue of 24, a stream of one-mode
blocks whose kinds alternate at random (modes 18 and 50, DC, and matrix
modes, transposed or not) ran at 32.0 to 37.2 cycles per mode and missed
the rate (run r35). A matrix block n+2 behind a regular block n was
accepted only when block n released its half at its last issue. Its
gather (23 cycles), load (5), product (18) and, for a
transposed mode, the storage of its 16 words then take about 55 cycles
before its first drain beat, while SATD needs that beat 33 cycles after
block n's last issue plus the lead of the array over SATD, which is at
most 24 beats. Streams of one kind are not affected: a regular block two
places ahead needs only its gather in that time, and a matrix block two
places ahead releases its half at its pick. Section 7.4.12 gives the
change that takes these streams to 32.

7.4.12 Matrix slots and a deeper array queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two changes take the mixed streams of section 7.4.11 to 32 cycles per
mode. kiln_refgen holds two matrix slots beside the two reference
halves, each for the boundary of a block that has matrix modes only, and
the array queue of kiln_satd holds 31 beats instead of 24
(ARR_FIFO_DEPTH). Neither alone is enough. A trial in run r35 with the
queue of 31 and two halves left the corner's mixed stream at 36.5. With
a full third reference half and the queue of 24 the slowest segment ran
at 35.0, and at 33.0 with a queue of 28 (run r44). A full third half
with the queue of 31 met the rate but raised the floorplan's
utilization from 54.6% to 57.1%, and a single matrix slot left
corner streams at 32.5 with four of nine seeds (run r44).

A block of matrix modes only reads its references once, in its boundary
load. A slot holds exactly what that load reads: refT and refL of a
block up to 16x16, 16 samples a side in four groups of four, with a
clock gate a group. It has no corner, DC value or planar corners, and
the window and the projection fill never read it. A 32x32 block, and a
block with any regular mode (planar, DC or angular), takes a reference
half as before.

7.4.12.1 Places and their order
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

kiln_sched keeps four places, 0 and 1 for the reference halves and 2
and 3 for the slots, each with the block state of section 4.6. A block
is accepted when a place for it is free, fewer than CAND_BLOCKS (five)
blocks are unsent and the gather is idle. A block of matrix modes only,
or of no mode, of 16x16 or smaller takes a free slot, and a free
reference half when both slots are busy. Any other block takes a free
reference half, half 0 when both are free.

Blocks are picked, issued to the product engine and released in the
order of acceptance, as before. The order is kept in a ring of four
entries, each holding the place of one accepted block. Acceptance writes
the next entry, and the pick, matrix and release pointers step through
the ring, each reading the place of its block from it. A place is
released only when its block is at the release pointer, so a slot
behind a regular block is freed at that block's release at the
earliest, even though its own flags are set earlier. Places are
therefore released in ring order, the ring holds exactly the busy
places, and it has room whenever a place is free.

A pointer can stand on an entry whose block has moved on, when no
block waits for it. The flags of the place tell the cases apart. The
pick pointer acts only while the place is busy, gathered and not yet
picked, and the matrix pointer only while it is busy, gathered and its
matrix modes are not all decided. Every block behind a pointer has its
flag set, so a stale entry never starts a second pick or load.

7.4.12.2 Timing
^^^^^^^^^^^^^^^

A slot lets a matrix block m be accepted as soon as the blocks before it
are accepted and the gather is idle, while two regular blocks hold both
halves, so its gather and boundary load end before they are needed.
What remains is the array. A transposed product of 16 words drains
only once its last word is stored, about nine cycles after that word's
issue. Behind a regular block m-1, the product must take its 16 array
cycles while SATD still pops block m-1's beats, and a word may go ahead
of an earlier block's beat only while 13 or more beats are pushed or in
flight (STEAL_LEVEL, section 6). With the queue full, a product can
therefore take (ARR_FIFO_DEPTH - 12) cycles from the beats. 24 gives 12
of the 16 words, and the last four follow the block's last beat. 31
gives 19.

The steps for a stream of one-mode 16x16 blocks inside the tile, m-3
and m-2 of mode 18, m-1 of mode 50 and m of transposed matrix mode 6,
are listed below in cycles from S, the cycle in which SATD needs the
first drain beat of block m. This is the least favourable order, since
both gathers before block m's run behind transposed blocks and take 28
cycles (section 7.4.3). The steps are counted from the rules of section
6 and the drain timing of section 7.4.10.

=========================================================  =============
Step                                                       Cycle
=========================================================  =============
Last issue of block m-3, release of its half               S - 95
Acceptance of block m-1 into that half                     S - 94
Block m-1 gathered, block m accepted into a slot           S - 66, S - 65
Block m gathered                                           S - 37
Boundary load done (bl_done)                               S - 31
16 product words                                           S - 30 to S - 15
Drain decision, transposed words stored                    S - 6
First drain beat at SATD                                   S - 2
=========================================================  =============

The margin in this order is two cycles, and a weight word that holds
the write buffer at the first word's issue would use it. Other orders
leave more. With R, R, M and R, M, R, M the matrix block is gathered
before its predecessor's issue ends, and the products can take cycles
from the queue while it is full. A stream of one kind is not affected:
regular blocks use the two halves as before, and matrix blocks
alternate between the slots. A block of no mode, or one whose matrix
modes are skipped, still takes a slot and its gather, and the second
slot keeps the next matrix block from waiting for it. A block of two
modes or more leaves the array 32 idle cycles or more a block, as
before.

7.4.12.3 Ports, safety and cost
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The place index is two bits wide on the ports below. Every other port
keeps its width, because only the boundary load reads a slot.

================  =====  =====  ===============================================
Port              From   Width  Function
================  =====  =====  ===============================================
gs_half           sched  2      Place of the gather (2 or 3 for a slot)
gd_half           refgen 2      Place that is gathered
bl_slot           sched  2      Place that the boundary load reads
================  =====  =====  ===============================================

A gather into a slot writes only the groups that the slot holds, and
its DC value and planar corners are not stored. A slot is released,
like a half, once its block is at the release pointer and its last
descriptor has been picked. The boundary load ends before the block's
matrix modes are issued, and they are issued before its last pick
(section 7.4.4), so the next gather into the slot never meets the load.
Five blocks in flight still bound the sequence numbers to a difference
of four (section 7.4.5). kiln_mip keeps its two boundary halves and its
ports. A reset clears the four busy flags, the ring and its pointers
with the rest of kiln_sched.

The top's synthesis (make build/kiln_rmd/synth/kiln_rmd.v, four threads)
gives the areas below, in um2 with flops at their synthesized size, for
the RTL before the change (run r39), with a full third reference half
and with the two slots (run r44). Macros are excluded from the units
and included in the total. kiln_array, kiln_coef and kiln_sorter did
not change and moved between the runs.

===========  ========  ==========  =========  ======================================
Unit         Before    Third half  Two slots  Change
===========  ========  ==========  =========  ======================================
kiln_refgen  3,371.8   4,228.2     3,674.4    Two slots of 32 samples, 16 clock
                                              gates, boundary load select
kiln_satd    4,821.8   5,076.9     5,083.7    Seven more array queue entries
kiln_sched   719.7     824.5       959.7      Places 2 and 3, ring of four entries
Others       11,974.2  12,010.2    12,055.3   Unchanged RTL
Total        20,887.5  22,139.8    21,773.1
Cells        108,365   116,319     114,050
===========  ========  ==========  =========  ======================================

The floorplan's utilization of the fixed outline rises from 54.6% to
56.4% with the slots, against 57.1% with the third half (run r44). Both
are above the specification's 54% at RTL freeze, and the placed figure
stands with its band in signoff/pending.
