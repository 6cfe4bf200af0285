================================
kiln-rmd interface
================================

1 Ports
=======

The ports of kiln_rmd are listed in the following table. Every port is
synchronous to the clock named in the last column, except the resets and
pwr_mip_iso_n, which are asynchronous.

==================  =====  ======  ==========================================  =========
Port                Dir    Width   Function                                    Clock
==================  =====  ======  ==========================================  =========
clk                 in     1       Core clock, 1.0 GHz                         
rst_n               in     1       Core reset, active low                      async
reg_clk             in     1       Register port clock, 100 MHz                
reg_rst_n           in     1       Register port reset, active low             async
src_valid           in     1       Sample stream beat valid                    clk
src_ready           out    1       Sample stream beat accepted                 clk
src_type            in     2       0 source, 1 top line, 2 left column,        clk
                                   3 block command
src_data            in     160     Sixteen samples, or a block command         clk
cand_valid          out    1       Candidate record valid                      clk
cand_ready          in     1       Candidate record accepted                   clk
cand_data           out    64      Candidate record                            clk
reg_req             in     1       Register request                            reg_clk
reg_we              in     1       1 write, 0 read                             reg_clk
reg_addr            in     4       Register index                              reg_clk
reg_wdata           in     32      Write data                                  reg_clk
reg_ack             out    1       Register acknowledge                        reg_clk
reg_rdata           out    32      Read data, valid while reg_ack is high      reg_clk
pwr_mip_iso_n       in     1       0 isolates kiln_mip                         async
scan_en             in     1       Scan shift enable                           
scan_in             in     17      Scan chain inputs, 0 to 15 on clk, 16 on    
                                   reg_clk
scan_out            out    17      Scan chain outputs                          
==================  =====  ======  ==========================================  =========

clk runs at 1.0 GHz and reg_clk at 100 MHz. Other frequencies are outside
this specification, because the reset rules and the weight load depend on
their ratio.

Both streams transfer a beat in a cycle where valid and ready are both high.
A source that raises valid holds the beat until it is accepted.

pwr_mip_iso_n must stay low for at least 3 ns (three cycles of clk) each
time it falls. A shorter low pulse may let a corrupt matrix mode be kept
(specification, section 5.1).

2 Candidate record
==================

The fields of cand_data are listed below.

=========  =========  ==================================================
Bits       Field      Meaning
=========  =========  ==================================================
7:0        tag        Tag of the block command
9:8        rank       0 best, 1, 2
10         valid      The entry holds a mode
11         matrix     1 for a matrix mode
18:12      mode       Regular mode 0 to 66, or matrix mode k
19         reserved   0
47:20      cost       Cost of section 3.6 of the specification
49:48      size       Block size code of the command
53:50      x4         Block column of the command
57:54      y4         Block row of the command
63:58      reserved   0
=========  =========  ==================================================

3 Registers
===========

The registers are addressed by reg_addr. Reads of unlisted addresses return
0 and writes to them have no effect.

=======  ==============  ======  ==========  =======================================================
Index    Name            Access  Reset       Fields
=======  ==============  ======  ==========  =======================================================
0        ID              R       0x4b524d01  Fixed identification value
1        CONTROL         RW      0           [0] MATRIX_EN, [1] WEIGHTS_READY
2        STATUS          R/W1C   0x1         [0] WEIGHTS_LOST (write 1 clears), [1] MIP_ISOLATED,
                                             [2] MIP_RESET, [3] WRITE_BUFFER_FULL
3        LAMBDA          RW      16          [7:0] cost weight of the mode-bit estimate
4        WEIGHT_ADDR     RW      0           [7:0] word address; a write also resets the part count
5        WEIGHT_DATA     W       -           32-bit part of the word being assembled; reads 0
6        BLOCKS          R       0           [31:0] blocks whose three records have been sent
=======  ==============  ======  ==========  =======================================================

CONTROL.WEIGHTS_READY reads as the effective value: a write of 1 is ignored
while WEIGHTS_LOST is set or kiln_mip is in reset, and the bit is cleared
while kiln_mip is in reset. MIP_ISOLATED is the synchronized state of
pwr_mip_iso_n (1 when low). MIP_RESET is 1 while kiln_mip is held in reset.
WEIGHT_ADDR reads the address of the next word to be written. It is 8 bits
wide and wraps from 255 to 0, and a write of it takes effect in any state of
kiln_mip. An isolation of kiln_mip leaves WEIGHT_ADDR and the part count
unchanged. A word whose address is 192 or above is dropped. Only WEIGHT_DATA
writes wait for the write buffer; reads and writes of other registers do not.
Reserved bits read 0, and writes to read-only registers have no effect.

reg_ack rises within 40 cycles of reg_clk after reg_req rises, and falls at
the first reg_clk edge that samples reg_req low. A WEIGHT_DATA write that
waits for the write buffer (section 5.2) takes longer. An access that meets
a reset completes within 40 cycles of reg_clk after that reset ends. MIP_ISOLATED, MIP_RESET and WEIGHTS_LOST follow a change of
pwr_mip_iso_n within 24 cycles of clk.

4 Sample stream
===============

4.1 Beat types
--------------

Every beat of the sample stream carries 160 bits, and src_type selects its
meaning as listed below. The order in which a tile's beats and commands must
arrive is given in the specification, section 4.1 (Stream order and tile
buffers).

========  ==============  =====================  ==========================
src_type  Beat            Beats in a tile        Format
========  ==============  =====================  ==========================
0         Source          256                    Section 4.2
1         Top line        9                      Section 4.3
2         Left column     9                      Section 4.3
3         Block command   1 or more, last        Section 4.4
                          with its last bit set
========  ==============  =====================  ==========================

4.2 Source beat
---------------

Beat k of a tile is the k-th source beat of that tile, k = 0 to 255. It
carries sixteen samples of row k div 4, as listed below. Samples are defined
in the specification, sections 2.1 (Samples) and 2.2 (Tile and neighbor
lines).

=====================  ======================================================
Bits                   Sample
=====================  ======================================================
[10i+9:10i]            S(16 (k mod 4) + i, k div 4), i = 0 to 15
=====================  ======================================================

4.3 Neighbor line beats
-----------------------

Beat j of a tile's top line, or of its left column, is the j-th beat of that
type in the tile, j = 0 to 8. Its samples are listed below. T[0] is the
corner, L[0] repeats it and is not used, and samples with an index of 129 or
more (bits 159:10 of beat 8) are ignored.

========  =====================  ============================================
src_type  Bits                   Sample
========  =====================  ============================================
1         [10i+9:10i]            T[16j + i], i = 0 to 15
2         [10i+9:10i]            L[16j + i], i = 0 to 15
========  =====================  ============================================

4.4 Block command
-----------------

A block command takes one beat, whose fields are listed below. Their meaning
is given in the specification, section 2.3 (Block command), and the modes in
sections 3.3 to 3.5.

=========  =========  ======================================================
Bits       Field      Content
=========  =========  ======================================================
66:0       modes      Bit m requests regular mode m (0 to 66)
98:67      matrix     Bit 67+k requests matrix mode k
102:99     x4         Block column, units of 4 samples
106:103    y4         Block row, units of 4 samples
108:107    size       0 4x4, 1 8x8, 2 16x16, 3 32x32
109        last       Last block command of the tile
117:110    tag        Copied into the block's three records
159:118    reserved   0
=========  =========  ======================================================

4.5 Acceptance
--------------

A beat is accepted in a cycle where src_valid and src_ready are both high.
src_ready is low for the following reasons:

* the core is in reset (section 6 of the specification, Resets);
* the beat belongs to a tile buffer that has not yet been released, as set
  out in the specification, section 4.1;
* the one-beat neighbor buffer still holds a neighbor beat that waits for a
  free cycle of its macro;
* the beat is a block command and the command queue is full.

The command queue holds twelve commands. A command counts from its
acceptance until its block leaves the queue, so an accepted command never
waits in front of the next tile's beats.

Every command of a tile precedes the next tile's beats, so the commands
that release a buffer are never behind a beat that waits for it. The stream
cannot deadlock as long as the candidate stream is accepted without waiting
for src_ready.

Records leave on cand_data in the order of the block commands, exactly three
for each command (specification, section 3.7, Ranking and candidate
records).

5 Shared resources and ordering
===============================

5.1 Datapath resources
----------------------

Requests that can meet on one memory or buffer of the datapath are listed
below with their outcome.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Requests
     - Resource
     - Outcome
   * - Weight word write against the matrix reads of the same macro
     - Weight macro
     - A completed word waits in the one-word write buffer and is written
       in a cycle with no matrix product in flight. While the buffer is
       full the scheduler starts no new matrix product, so the word is
       written within one product time. A product never reads a partly
       written table word. A product that starts after the acknowledge of
       the word's eighth part reads the new word, and one that starts
       earlier may read either word.
   * - Neighbor beat write against the reference gather
     - Neighbor macro (single port)
     - The gather goes first. The beat waits in the one-beat buffer of
       kiln_ingest, and src_ready is low while that buffer is full. The
       beat belongs to a released half, which no block in flight reads,
       so results do not depend on the order.
   * - Beats of tile n+2 against the blocks of tile n
     - Tile buffer (source macros and neighbor half)
     - A beat waits, with src_ready low, until its buffer is released
       after the last mode of tile n's last block has been read by SATD.
       The blocks of tile n always read tile n's samples.
   * - Source reads of SATD against the reference gather
     - Source macro
     - SATD goes first and the gather waits. Neither changes data, so
       only timing depends on the order.
   * - Isolation against a matrix mode in flight
     - kiln_mip outputs
     - The mode is kept or dropped as the specification states in
       section 5.2 (Matrix modes across isolation). The rest of the block
       is unaffected.

5.2 Register port
-----------------

The register port handles one access at a time, and the core side completes
each access before reg_ack rises. Accesses therefore take effect in the order
of their requests. Where an access can meet another access, a reset or the
datapath, the outcome is listed below. The reset rules themselves are given
in the specification, section 6 (Resets).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Access in progress, or requested, while rst_n is in effect
     - reg_ack stays low. The access completes after the core reset ends,
       on the reset register state: a read returns the values after reset,
       and a write takes effect on them. The core reset also sets
       WEIGHTS_LOST, so matrix modes need a full weight load afterwards.
   * - Access in progress when reg_rst_n takes effect
     - reg_ack is low and the access is abandoned at the port. If the
       request had already passed to the core, it completes there and a
       write takes effect. If not, it is dropped. Software cannot tell
       which, so a weight load that was in progress must be restarted by a
       write of WEIGHT_ADDR.
   * - Request in the first cycle after either reset ends
     - Accepted as a new access. After reg_rst_n it waits until the core
       has finished the access that was in progress. It completes within
       40 cycles of reg_clk after the reset ends.
   * - Write of WEIGHT_ADDR while a word is half assembled
     - The part count restarts at 0 and the parts already written are
       discarded. The next WEIGHT_DATA write is part 0 of the word at the
       new address. A word already in the write buffer keeps its own
       address and is still written.
   * - Write of WEIGHT_DATA while the write buffer is full
     - The write is held on the reg_clk side, with reg_ack low, until the
       buffer has been written to its macro. The wait is at most one
       matrix product time and the crossing delay (specification, section
       5.3, Weight load).
   * - Write of WEIGHT_DATA or of WEIGHTS_READY while kiln_mip is in reset
     - Acknowledged without effect, so the part count and WEIGHT_ADDR do
       not change. WEIGHTS_LOST is set. MATRIX_EN of the same CONTROL write
       takes effect.
   * - Write of 1 to STATUS.WEIGHTS_LOST, then a write of 1 to
       CONTROL.WEIGHTS_READY
     - The second write sees the first one's result, so WEIGHTS_READY is
       set, unless kiln_mip entered reset between the two. WEIGHTS_LOST is
       then set again and the second write is ignored. A write of 1 to
       WEIGHTS_LOST while kiln_mip is in reset has no effect, because
       the bit is held set.
   * - Write of CONTROL.WEIGHTS_READY while the last word waits in the
       write buffer
     - WEIGHTS_READY is set. No matrix product starts before the word has
       been written, so every product after the write reads the full
       table.
   * - Clear of CONTROL.MATRIX_EN or CONTROL.WEIGHTS_READY during matrix
       traffic
     - Matrix modes already issued complete and keep their ranks. Later
       matrix modes are skipped (specification, section 4.3, Order of
       evaluation).
   * - Write of LAMBDA during traffic
     - The new value applies to modes whose cost is formed after the write
       has reached the core. A block in flight may rank modes costed with
       either value, and the order is free.
   * - Read of WEIGHT_DATA
     - Returns 0 and changes nothing. No register read has a side effect.
   * - Read of BLOCKS while records are sent
     - Returns the count in one cycle between the request and the
       acknowledge. Which cycle is free.
