==========================================
kiln-rmd luma intra mode estimator
==========================================

1 Overview
==========

kiln-rmd estimates the best luma intra prediction modes of H.266/VVC for
square blocks of 4x4, 8x8, 16x16 and 32x32 samples inside 64x64 source tiles.
For each block it predicts every requested mode, measures the SATD of the
residual, adds a mode-bit estimate and returns the three cheapest modes as
candidate records. The core clock runs at 1.0 GHz. The matrix-intra section
(partition kiln_mip) sits on its own supply, VDD_MIP, which the board can
switch off.

Predictions follow the intra sample prediction of ITU-T H.266 (clause
8.4.5.2) for square blocks with these estimator choices:

* position-dependent combination (PDPC), multiple reference lines and
  intra sub-partitions are not used;
* references of a block inside the tile are the tile's own source samples,
  and references on the tile's top row and left column come from the
  reconstructed neighbor lines (section 3.1);
* the matrix weights are data, loaded over the register port as signed 8-bit
  values (section 3.5), so the standard's table is one of many legal loads.

The ports and registers are listed in the interface description (sections 1
and 3 of that document). This document defines the function exactly, so that a
reference model can be written from it.

2 Data formats
==============

2.1 Samples
-----------

Luma samples are 10-bit unsigned (0 to 1023). Inside a 160-bit stream beat,
sample i occupies bits [10i+9:10i], i = 0 to 15.

2.2 Tile and neighbor lines
---------------------------

A source tile holds 64 rows of 64 samples, S(u, v) with u the column and v
the row. Each tile comes with two reconstructed neighbor lines of 129
samples:

* top line T[i], i = 0 to 128, the sample at (i-1, -1); T[0] is the corner;
* left column L[j], j = 0 to 128, the sample at (-1, j-1). L[0] repeats the
  corner and is not used.

2.3 Block command
-----------------

A block command names one block of the current tile and the modes to
evaluate for it. Its fields are listed in the following table.

=========  =========  ==========================================================
Bits       Field      Meaning
=========  =========  ==========================================================
66:0       modes      Bit m requests regular mode m: 0 planar, 1 DC, 2 to 66 angular
98:67      matrix     Bit 67+k requests matrix mode k, k below 2M (table 3)
102:99     x4         Block column in units of 4 samples
106:103    y4         Block row in units of 4 samples
108:107    size       0: 4x4, 1: 8x8, 2: 16x16, 3: 32x32
109        last       Last block of the tile
117:110    tag        Returned in every candidate record of the block
159:118    reserved   Must be 0
=========  =========  ==========================================================

The block position (4 x4, 4 y4) must be a multiple of its size. Matrix bits at
or above 2M for the block's size are ignored. A command with no mode bit set is
legal and gives three invalid records.

3 Function
==========

3.1 Reference samples
---------------------

For a block of size N at (bx, by), the references are p[x][-1] for x = -1 to
2N-1 (top, with the corner) and p[-1][y] for y = 0 to 2N-1 (left). Each is
R(u, v) at u = bx + x, v = by - 1 (top) or u = bx - 1, v = by + y (left),
where

* R(u, -1) = T[u+1];
* R(-1, v) = L[v+1] for v >= 0;
* R(u, v) = S(min(u, 63), min(v, 63)) for u, v >= 0.

The clamp to column 63 and row 63 substitutes samples beyond the tile. Every
reference sample exists, so there is no availability marking.

3.2 Reference smoothing
-----------------------

The smoothed references pF are used by planar, and by modes 2, 34 and 66,
when N is 8 or more. All other modes, and all modes of 4x4 blocks, use the
unfiltered references p.

* pF[-1][-1] = (p[-1][0] + 2 p[-1][-1] + p[0][-1] + 2) >> 2
* pF[x][-1] = (p[x-1][-1] + 2 p[x][-1] + p[x+1][-1] + 2) >> 2, x = 0 to 2N-2
* pF[-1][y] = (p[-1][y-1] + 2 p[-1][y] + p[-1][y+1] + 2) >> 2, y = 0 to 2N-2
* pF[2N-1][-1] = p[2N-1][-1] and pF[-1][2N-1] = p[-1][2N-1]

3.3 Planar and DC
-----------------

With k = log2 N, planar gives

    pred[x][y] = ((N-1-y) T[x] + (y+1) L[N] + (N-1-x) L[y] + (x+1) T[N] + N) >> (k+1)

where T[x] = p[x][-1] and L[y] = p[-1][y], smoothed as in section 3.2.

DC gives every sample the value

    dc = (sum of p[x][-1] for x < N  +  sum of p[-1][y] for y < N  +  N) >> (k+1)

3.4 Angular modes
-----------------

Modes 2 to 66 use the angle A and, for negative angles, the inverse angle I
of the following table.

==========  ======  ======  ======  ======  ======  ======  ======  ======
Mode        2/66    3/65    4/64    5/63    6/62    7/61    8/60    9/59
A           32      29      26      23      20      18      16      14
==========  ======  ======  ======  ======  ======  ======  ======  ======

==========  ======  ======  ======  ======  ======  ======  ======  ======
Mode        10/58   11/57   12/56   13/55   14/54   15/53   16/52   17/51
A           12      10      8       6       4       3       2       1
==========  ======  ======  ======  ======  ======  ======  ======  ======

Mode 18 and mode 50 have A = 0. Modes 19 to 33 have A = -1, -2, -3, -4, -6,
-8, -10, -12, -14, -16, -18, -20, -23, -26, -29, and mode 34 has A = -32.
Modes 35 to 49 have the angles of modes 33 down to 19, so that mode 34 + d
and mode 34 - d share one angle. For A < 0, I = round(16384 / A), which is
-16384, -8192, -5461, -4096, -2731, -2048, -1638, -1365, -1170, -1024, -910,
-819, -712, -630, -565 and -512 for A = -1 to -32 in the order above.

A vertical mode (34 to 66) builds a one-dimensional reference array from the
top references:

* ref[i] = P[i-1][-1] for i = 0 to 2N;
* ref[i] = P[2N-1][-1] for i = 2N+1 to 2N+3;
* for A < 0, ref[i] = P[-1][-1 + min((i I + 256) >> 9, N)] for i = -N to -1.

P is pF for modes 34 and 66 when N >= 8, and p otherwise. The prediction is

    pred[x][y] = clip((f0 ref[x+d] + f1 ref[x+d+1] + f2 ref[x+d+2] + f3 ref[x+d+3] + 32) >> 6)

with d = ((y+1) A) >> 5, phase = ((y+1) A) & 31 and the taps f of that phase
(section 3.4.1). Shifts of negative values are arithmetic. clip limits to 0 to
1023.

A horizontal mode (2 to 33) is the same with the axes exchanged: ref[i] =
P[-1][i-1], the negative part ref[i] = P[-1 + min((i I + 256) >> 9, N)][-1],
and pred[x][y] uses ref[y+d+j] with d = ((x+1) A) >> 5 and phase = ((x+1) A)
& 31.

3.4.1 Interpolation taps
~~~~~~~~~~~~~~~~~~~~~~~~

The taps are the cubic set fC or the smoothing set fG. fG is used when the
mode is not 2, 34 or 66 and min(abs(mode - 50), abs(mode - 18)) exceeds the threshold
24, 14, 2 or 0 for N = 4, 8, 16 or 32. fC is used otherwise, so 4x4 blocks
always use fC. The sets, for phases 0 to 31, are

fC::

   0: 0 64 0 0      8: -4 54 16 -2    16: -4 36 36 -4    24: -2 16 54 -4
   1: -1 63 2 0     9: -5 53 18 -2    17: -4 33 39 -4    25: -2 15 55 -4
   2: -2 62 4 0    10: -6 52 20 -2    18: -4 30 42 -4    26: -2 14 56 -4
   3: -2 60 7 -1   11: -6 49 24 -3    19: -4 29 44 -5    27: -2 12 57 -3
   4: -2 58 10 -2  12: -6 46 28 -4    20: -4 28 46 -6    28: -2 10 58 -2
   5: -3 57 12 -2  13: -5 44 29 -4    21: -3 24 49 -6    29: -1 7 60 -2
   6: -4 56 14 -2  14: -4 42 30 -4    22: -2 20 52 -6    30: 0 4 62 -2
   7: -4 55 15 -2  15: -4 39 33 -4    23: -2 18 53 -5    31: 0 2 63 -1

fG (phases 2j and 2j+1 share a row)::

   0,1: 16 32 16 0     8,9: 12 28 20 4    16,17: 8 24 24 8    24,25: 4 20 28 12
   2,3: 15 31 17 1   10,11: 11 27 21 5    18,19: 7 23 25 9    26,27: 3 19 29 13
   4,5: 14 30 18 2   12,13: 10 26 22 6    20,21: 6 22 26 10   28,29: 2 18 30 14
   6,7: 13 29 19 3   14,15: 9 25 23 7     22,23: 5 21 27 11   30,31: 1 17 31 15

3.5 Matrix modes
----------------

The matrix modes of a block depend on its size, as listed below.

======  ======  ============  ==========  ==========  ===========  ==============
N       Class   Matrices M    Modes 2M    Boundary B  Reduced Q    Inputs
======  ======  ============  ==========  ==========  ===========  ==============
4       0       16            32          2           4            4
8       1       8             16          4           4            8
16, 32  2       6             12          4           8            7 (8th is 0)
======  ======  ============  ==========  ==========  ===========  ==============

Matrix mode k (0 to 2M-1) uses matrix m = k mod M and is transposed when k >=
M.

Boundary. From the unfiltered refT[x] = p[x][-1] and refL[y] = p[-1][y], x, y
< N, each side is reduced to B samples with D = N/B:

    red[i] = (sum of ref[i D + j] for j < D  +  D/2) >> log2 D

For N = 4 and 8, D = 2. pTemp is redT followed by redL, or redL followed by
redT when transposed.

Input vector. For class 2, p[i] = pTemp[i+1] - pTemp[0] for i = 0 to 6, and
p[7] = 0. For classes 0 and 1, p[0] = 512 - pTemp[0] and p[i] = pTemp[i] -
pTemp[0] for the other inputs. Class 0 uses p[0] to p[3].

Reduced prediction. For output o = y Q + x of the Q x Q reduced block,

    red_pred(o) = clip(((sum over inputs i of w(o, i) p[i] + 32) >> 6) + pTemp[0])

where w are the loaded signed weights (section 3.5.1). For the standard's
table, w is the standard's weight minus 32. A transposed mode exchanges x and
y of the reduced block before upsampling.

Upsampling. With U = N/Q (1, 2 or 4), the reduced sample (x, y) goes to
pred[(x+1)U - 1][(y+1)U - 1]. Rows (n+1)U - 1 are filled first, for every
other column x with m = x div U and e = (x mod U) + 1:

    pred[x][y] = ((U-e) left + e right + U/2) >> log2 U

with left = refL[y] for m = 0 and pred[mU - 1][y] otherwise, and right =
pred[(m+1)U - 1][y]. Every other row y is then filled in each column, with n
= y div U, e = (y mod U) + 1, up = refT[x] for n = 0 and pred[x][nU - 1]
otherwise, and down = pred[x][(n+1)U - 1].

3.5.1 Weight layout
~~~~~~~~~~~~~~~~~~~

Weights are 8-bit signed and stored 32 to a 256-bit word. Weight j of a word
occupies bits [8j+7:8j]. The 192 word addresses are laid out as follows.

=========  ============  ==================  ===================  ===================
Class      Words         Word of matrix m    Outputs in word q    Weight j holds
=========  ============  ==================  ===================  ===================
0          0 to 31       2m + q, q < 2       8q to 8q+7           w(8q + j div 4, j mod 4)
1          32 to 63      32 + 4m + q, q < 4  4q to 4q+3           w(4q + j div 8, j mod 8)
2          64 to 159     64 + 16m + q        4q to 4q+3           w(4q + j div 8, j mod 8)
=========  ============  ==================  ===================  ===================

Words 160 to 191 are not read. Weight 8i+7 of a class 2 word meets p[7] = 0
and has no effect.

3.6 Cost
--------

The residual is r = S - pred over the block. Its SATD is the sum over
sub-blocks of size 8x8 (N >= 8) or one 4x4 block (N = 4):

* 8x8: (sum of abs(H8 r H8) + 2) >> 2;
* 4x4: (sum of abs(H4 r H4) + 1) >> 1;

with H4 and H8 the symmetric Hadamard matrices of natural (Sylvester) order,
H2 = [[1, 1], [1, -1]], H4 = H2 x H2 and H8 = H4 x H2 (Kronecker products),
entries +1 and -1, unnormalized. Row order and signs do not change the sum,
but a column order other than that of H r H would.

The mode-bit estimate is bits = 2 for planar, 3 for DC, 6 for an angular mode
and 5 for a matrix mode. The cost of a mode is

    cost = SATD + ((LAMBDA x bits) >> 2)

with LAMBDA from the register of that name (reset value 16).

3.7 Ranking and candidate records
---------------------------------

Modes are ranked by the key (cost, matrix, mode), smallest first, compared
field by field. matrix is 0 for regular modes and 1 for matrix modes, and
mode is the regular mode number or the matrix mode k. The ranking therefore
does not depend on the order of evaluation.

Every block command gives exactly three candidate records, ranks 0, 1 and 2,
in that order. Where fewer than three modes survive, the remaining records
have their valid bit clear, with tag, rank, size and position filled and every
other field 0. A mode that was not evaluated (section 4.3) or was dropped
(section 5.2) takes no rank. Records leave in the order of the block commands.

4 Operation
===========

4.1 Stream order and tile buffers
---------------------------------

The device holds two tiles, with their neighbor lines, in two buffers used
alternately. A tile is sent as 256 source beats (beat k carries row k div 4,
columns 16 (k mod 4) to 16 (k mod 4) + 15), 9 top-line beats (beat j carries
T[16j] to T[16j+15], of which T[129] and above are ignored), 9 left-line beats
(likewise for L), and then its block commands, the last with its last bit set.
The beat types may interleave within a tile, but every beat of a tile must
come before the tile's first block command, and every command of a tile
before any beat of the next tile.

A buffer is released when the last mode of its tile's last block has been read
by the SATD unit. A beat for a buffer that is not yet released waits, with
src_ready low. Beats of the next tile may therefore enter while the current
tile's blocks run, and the stream never deadlocks, because the commands that
release a buffer always precede the beats that wait for it.

4.2 Throughput
--------------

One mode of a 16x16 block takes 32 cycles (256 samples at 8 per cycle), for
angular, planar, DC and matrix modes alike, and blocks follow each other with
no idle cycle while commands are queued. A 32x32 mode takes 128 cycles, an
8x8 mode 8 and a 4x4 mode 2. The SATD unit sets this rate. The array needs 32
cycles for a 16x16 angular or planar mode, 16 for a matrix product and none
for DC, and it runs ahead of the SATD unit by up to 31 beats, so for 16x16
blocks the rate holds for any mix of modes in blocks of two modes or more.
Only a matrix product that is needed while the array queue is empty, as
after an idle period, delays the SATD unit, by up to 16 cycles.

Blocks with few modes take longer, because every block also has its
references gathered, and at most five blocks may be in flight between
leaving the command queue and their last record. A stream of
16x16 blocks of one mode each runs at 32 cycles per mode at every position
in the tile and across tile changes, whether its blocks are all regular
(planar, DC or angular), all matrix or mixed at random.

The rates of 8x8 and 4x4 blocks with few modes are listed below, for
sustained streams of one block size and mode count with records always
taken. The ranges were measured by simulation over streams in raster
order, in column order, at random positions and at one repeated position,
with angular, planar, DC and matrix modes, and cover every stream tried.
The slowest streams repeat one position, and the rate also depends on the
phase of the gather against the SATD unit's source reads, which the
traffic before the stream sets.

==========  ===============================  ===============
Size        Modes per block                  Cycles per mode
==========  ===============================  ===============
16x16       1, any kind or mix of kinds      32
8x8         2                                9.7 to 14.6
8x8         3                                8.0 to 9.7
8x8         4 or more                        8
4x4         2                                7.0 to 12.1
4x4         4                                3.5 to 6.1
4x4         6                                2.3 to 4.1
4x4         8                                2.0 to 3.1
4x4         10                               2.0 to 2.5
4x4         12                               2.0 to 2.1
4x4         14 or more                       2.0 to 2.01
==========  ===============================  ===============

4.3 Order of evaluation
-----------------------

Within a block, planar comes first, then the angular modes in ascending
order, then DC, then the matrix modes in ascending k. The order affects timing
only. Matrix modes are evaluated only while MATRIX_EN and WEIGHTS_READY are
set and kiln_mip is out of reset. The condition is sampled when each matrix
mode is issued, and a mode not issued is skipped.

4.4 Register port
-----------------

Each access is a four-phase handshake on reg_clk. The initiator drives
reg_we, reg_addr and reg_wdata and raises reg_req, holding them until
reg_ack rises. reg_rdata is valid while reg_ack is high. The initiator then
lowers reg_req, and kiln-rmd lowers reg_ack. A new request may start when
reg_ack is low. Every access completes within a bounded time, including
weight writes during matrix traffic (section 5.3).

5 Power domain
==============

5.1 Isolation and reset of kiln_mip
-----------------------------------

pwr_mip_iso_n low isolates kiln_mip: every output of the partition is forced
to 0 by an AND clamp in the always-on domain. The pin is asynchronous. Its
synchronized copy holds kiln_mip in reset, together with the core reset.
While kiln_mip is in reset, WEIGHTS_READY is held at 0 and WEIGHTS_LOST is
set. There is no retention, so the weights must be reloaded after every
power-up.

Each time pwr_mip_iso_n falls, it must stay low for at least 3 ns (three
cycles of clk). The clamps take the pin itself and the reset takes its
synchronized copy, so a shorter pulse could zero a value on its way into a
register of the always-on domain without being seen by the synchronizer,
and a corrupt matrix mode could be kept.

5.2 Matrix modes across isolation
---------------------------------

A matrix mode is kept only if the synchronized isolation stayed released from
the start of the load of its block's boundary into kiln_mip until five
cycles after its last predicted sample left kiln_mip. Otherwise the mode is
dropped and takes no rank. The rest of the block is unaffected.

5.3 Weight load
---------------

Software loads weights as follows:

1. write 1 to STATUS.WEIGHTS_LOST to clear it;
2. write the first word address to WEIGHT_ADDR;
3. write WEIGHT_DATA eight times per word, part 0 (bits 31:0) first; the
   address advances after each eighth part;
4. set CONTROL.WEIGHTS_READY.

A completed word enters a one-word write buffer and is written to its macro
between matrix products. While the buffer is full, the next weight write is
held off on the reg_clk side, and the scheduler starts no new matrix product,
so the write takes at most one product time. Weight writes and writes of
WEIGHTS_READY made while kiln_mip is in reset are acknowledged without effect
and set WEIGHTS_LOST. WEIGHTS_READY can be set only while WEIGHTS_LOST is
clear.

6 Resets
========

Every flip-flop has a synchronous reset or none. Each reset input passes a
two-flop synchronizer, so a reset takes effect at the third rising edge of its
clock after the pin falls, and the clock must run during reset. The
following table gives the effect of each reset alone.

===========  ===============================================================================
Reset        Effect
===========  ===============================================================================
rst_n        Clears the core: tiles, queued commands, blocks in flight, records not yet sent,
             and the registers of section 3 of the interface description. src_ready and
             cand_valid are low. kiln_mip is in reset, so WEIGHTS_LOST is set. Beats accepted
             before the reset takes effect are lost. A beat still offered when the reset takes
             effect may be withdrawn, and after the reset the stream starts again with the
             first beat of a tile. A register access in progress is completed after the
             reset, on the reset register state.
reg_rst_n    Clears the reg_clk side of the register port. reg_ack is low. A request already
             passed to the core completes there, and the next request waits for it. A request
             raised, or still raised, after reg_rst_n takes effect is a new access, taken
             after the reset ends.
===========  ===============================================================================

reg_ack stays low while either reset is in effect, and src_ready and
cand_valid stay low while rst_n is in effect, so no port accepts a transfer
while the logic behind it is in reset. At the ports, a beat or record offered
before the reset takes effect is still offered at the first three edges after
the pin falls, and src_ready and cand_valid are low from the third edge after
the pin falls until the third edge after it rises. The register side sees the core reset
through a two-flop synchronizer, so an acknowledge that was already high falls
within two reg_clk edges after rst_n takes effect. For the same reason an
acknowledge may also rise in that time. An access whose reg_ack is high at
either of the first two reg_clk edges after rst_n takes effect completed
before the reset. The reset clears its write, and it is not repeated. If
reg_req is still high after the reset, reg_ack rises again with the same
reg_rdata. The core side marks every core reset, however short, until the
register side has seen it, and takes no access until then, nor within 31
cycles of clk after the reset. A block command
waits until the one-beat neighbor buffer is empty, so that the gather of its
block never reads a neighbor word that is still to be written.
