==================================
kiln-rmd design review
==================================

1 Review
========

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
partition boundary and the corners, the clock and power plans, and the
design's own hazards. Every finding was fixed in the plan or closed with a
reason, and each names the testbench run or the flow run that covers it.
Findings R1 to R13 come from the first pass and R14 to R18 from a second
pass over the same plan. R19 to R27 come from a review of the rate change
that R15 needed, made from the requirements, the specification and the
changed plan. R28 to R33 come from a review of the change for blocks of
one mode (microarchitecture, section 7.4), made from the specification
and that section. R34 to R36 come from a review of a third reference half
and R37 to R41 from a review of the matrix slots that replaced it
(section 7.4.12), made the same way. Results of the runs are kept with the runs, not
here.

A finding is serious where the case gives wrong candidates, a hang or a
missed target, and minor where it costs margin or arises only in a narrow
case. Testbench runs are named by their plusargs (+test=NAME).

2 Findings
==========

2.1 Function and throughput
---------------------------

The findings on function and throughput are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 4x4 block puts two rows into each eight-sample beat. The rows
       need different windows (mode 66, whose offset grows by one a row)
       and different coefficient sets (mode 40, phase 16 then 0), and
       SATD would need two source words a cycle, taking both macros of
       the tile from the reference gather. 4x4 blocks ran at half rate.
     - serious
     - kiln_refgen and kiln_coef serve two windows and two coefficient
       sets in a cycle whose beat spans two rows. kiln_satd reads the
       source of a 4x4 or 8x8 block once and keeps it for all the
       block's modes.
     - +test=sizes: 4x4 blocks with modes 40, 50 and 66 against the
       model, and cycles per mode for 4x4 and 8x8 blocks (at most 2 and
       8).
   * - R2
     - Blocks B0, B1 and B2 each end with matrix modes. B1's first
       product runs while B0's last matrix mode drains and B2's
       references are gathered, so the boundary that B0's upsampling
       still reads was overwritten.
     - serious
     - Each reduced buffer keeps a reference to its block's boundary
       half, and a half is released only after the block's last beat
       has left SATD.
     - +test=matrix_order: consecutive 16x16 and 32x32 blocks, each
       ending with matrix modes, with different references.
   * - R3
     - A block of planar and angular modes followed by one with matrix
       modes and no DC. The first matrix product needs the array while
       SATD has nothing queued, which gave 33.4 cycles per 16x16 mode.
     - minor
     - Beat queues between the array side and SATD (array queue of 24
       beats, kiln_mip queue of 8, both credit-based) let the array run
       ahead during matrix drains and DC, so a product is computed while
       SATD works through queued beats. The rate holds for any mix of
       modes (specification, section 4.2).
     - +test=matrix_order: planar and angular blocks followed by matrix
       blocks without DC, cycles per mode at most 32. +test=workload:
       cycles per mode over the sustained phase.
   * - R4
     - Neighbor beats of the next tile need the single-port neighbor
       macro in the cycles in which the reference gather reads it.
     - minor
     - A one-beat neighbor buffer in kiln_ingest. The gather has
       priority, and src_ready is low while the buffer is full.
     - +test=stalls: the next tile's neighbor beats arrive while
       top-row blocks gather.
   * - R5
     - With MULTIPLIERS at 24 (six lanes) a 16x16 angular mode took 48
       cycles, not 256 / 6 = 42.7, so the rate did not fall in
       proportion.
     - minor
     - None. MULTIPLIERS stays at 32, the planned value, so the case
       does not arise. The lanes already take samples in raster order
       across rows (R1).
     - None while MULTIPLIERS is 32. A change of the parameter needs
       the sizes run at the new value.
   * - R14
     - Tile 0 holds sixteen 16x16 blocks of 20 modes, 10,240 cycles of
       work, but is sent in 274 beats. Tiles 1 and 2 follow as fast as
       src_ready allows, and tile 2 overwrote tile 0's source buffer
       and neighbor half while its blocks still ran. Holding tile 2
       back instead could deadlock if a beat waited ahead of tile 0's
       commands.
     - serious
     - A tile buffer (source macros and neighbor half) is released when
       the last mode of the tile's last block has been read by SATD. A
       beat for an unreleased buffer waits with src_ready low. Every
       command of a tile precedes the next tile's beats, so the
       commands that release a buffer are never behind the beats that
       wait for it (specification, section 4.1).
     - +test=stalls: a long last block holds a buffer while the next
       tiles wait, with gaps on the sample stream and stalls on the
       candidate stream. +test=workload: tiles sent back to back.
   * - R15
     - 16x16 blocks that each request one angular and one matrix mode.
       The angular mode fills the array and SATD for 32 cycles, then
       the matrix product (16 array cycles and its latency) and its
       32-cycle drain follow, about 84 cycles for two modes. With 10
       angular and 12 matrix modes a block still took 32.9 cycles a
       mode. A workload that always includes DC does not show it.
     - serious
     - The RTL ran these blocks at 43.5 cycles a mode. The left column
       of a block at bx = 16j lay on one source macro, which served 32
       SATD reads and 35 gather reads in a 64-cycle block, and a
       reference half was released only after its block's drains, too
       late for the block after next. Fix: the left columns of inner
       16x16 blocks are packed four rows to a source word (R19), a
       reference half is released once its regular beats are pushed,
       kiln_mip's boundary halves are loaded by copy when free, and the
       gather requests the top row by macro (microarchitecture, sections
       3.1, 4.6 and 7). Blocks of two to eight modes run at 32.0 cycles a
       mode, and blocks of one mode do not (R19, R24).
     - +test=matrix_order: 16x16 blocks of a few angular modes and
       matrix modes without DC (bench limit 32), and blocks of one
       angular and one matrix mode (FIGURE cycles_per_mode_pairs,
       sign-off goal at most 32, now 32.0). Lists of one to eight
       modes in nine kinds, with and without planar, DC and matrix
       modes (FIGURE cycles_per_mode_lists for the slowest list,
       sign-off goal at most 32, open for one-mode lists).
   * - R16
     - In the all-matrix 4x4 phase a product takes 2 array cycles and
       about 4 cycles of latency before its 2-cycle drain. If each
       product waited for the previous drain, a mode would take about 6
       cycles, the array and SATD would be busy a third of the time,
       and static IR would be signed off far below the specified peak.
     - serious
     - Products of small blocks run ahead of their drains through the
       two reduced buffers and the kiln_mip queue. The workload run
       fails unless the peak phase runs at 2 cycles per mode.
     - +test=workload: cycles per mode inside the peak window.
   * - R17
     - A 4x4 block requests only matrix modes, and pwr_mip_iso_n falls
       before its first mode finishes, so every mode is dropped. The
       number of records for the block was undefined, and an encoder
       that counts three records a block would hang or take the next
       block's records. Blocks with one or two surviving modes, or with
       none requested, had the same gap.
     - serious
     - Every block command gives exactly three records, ranks 0 to 2.
       A record without a mode has its valid bit clear, tag, rank, size
       and position filled and every other field 0 (specification,
       section 3.7).
     - +test=few_modes: blocks of every size with no mode and with one
       and two modes. +test=isolation: matrix modes dropped in
       mid-traffic.
   * - R19
     - 16x16 blocks of one mode inside the tile. A block needs 32 source
       reads by SATD and 37 gather requests (5 top words, 32 left rows),
       69 reads in 64 macro slots, so no order of requests keeps 32
       cycles a mode.
     - serious
     - Columns 15, 31 and 47 are also written four rows to a word in
       bits 119:80 of the odd source macro, so an inner block's gather
       takes 13 requests and the fullest macro 27 of its 32 slots.
       Blocks of one mode still miss the rate (38 to 42 cycles a mode
       for angular, planar and DC, 32 to 37 for matrix), because the
       gather of a block takes about as long as the block while SATD
       reads every cycle, and the two reference halves let it run only
       one block ahead. The change of R28 to R33 takes streams of one
       kind of one-mode block to 32 (microarchitecture, section 7.4).
       Streams that mix regular and matrix one-mode blocks missed it
       until two matrix slots and an array queue of 31 beats were added
       (R34 to R41, section 7.4.12).
     - +test=matrix_order: sustained one-mode streams of angular, DC
       and matrix modes on the top row, the bottom row and inside the
       tile (FIGURE cycles_per_mode_one_top, _bottom and _inner, each
       the slowest of the three kinds, sign-off goals at most 32), and
       one-mode lists at random positions (FIGURE
       cycles_per_mode_lists, goal at most 32).
   * - R20
     - Utilization. The plan's three reference slots and boundary load
       added about 919 um2 of cells, 55.4% of the frozen outline, above
       the specification's 54%.
     - serious
     - Two reference halves are kept. The packed columns and the
       boundary load add 347 um2 at synthesis (106,887 cells), about
       54.4% of the outline with flops at scan size.
     - The floorplan check in CI on the placed top.
   * - R21
     - 4x4 and 8x8 blocks with short lists. The specification claimed
       the rate for blocks of two modes or more of any size. An 8x8
       block of two angular modes needs 19 gather requests for 16 SATD
       cycles, and with at most four blocks unsent a 4x4 stream of two
       modes a block cannot reach 2 cycles a mode.
     - serious
     - The specification (section 4.2) now gives the measured rate by
       list length: 8x8 reaches 8 cycles a mode from six modes a block,
       4x4 reaches 2 from eighteen, and two-mode lists take about 16
       and 10.5.
     - +test=matrix_order: sustained 8x8 streams of two angular modes
       and 4x4 streams of two, four and six, at inner positions (FIGURE
       cycles_per_mode_8x8_two and cycles_per_mode_4x4_two, _four and
       _six, sign-off goals at the upper ends of the specification's
       rates).
   * - R22
     - Isolation in mid-drain. A 3-cycle isolation pulse ends just
       before block n's last drain, and block n+2's load reuses the
       half. If the keep record were held per boundary half or per
       reference half, the reuse would clear it and a corrupt mode
       would be kept.
     - serious
     - The keep record is held per matrix mode until its decision. It
       opens at the mode's first weight read with the clean flag of its
       boundary half, which is set when the load starts and cleared by
       any cycle of kiln_mip reset (microarchitecture, section 4.7).
     - +test=isolation_stream: a 3-cycle pulse at every cycle from the
       records of the block three places before the target to the
       target's own, in a stream of seven 16x16 blocks of one angular
       and one matrix mode. Every block's records are checked against
       the model, and the run fails if a block's matrix mode is kept in
       more than two separate runs of pulse offsets.
   * - R23
     - Boundary reuse. The last beat of a matrix drain reads the
       boundary (an 8x8 mode 15 reads refT[7] in its last beat), and a
       load into the same half one cycle after the last drain request
       would be seen by that read.
     - serious
     - kiln_mip_upsample reads refL two cycles and refT three cycles
       after a drain decision, and a write is visible two cycles after
       bd_we. A half may be written from the second cycle after its
       block's last drain decision, and kiln_sched loads it again from
       the second at the earliest, with the first write in the fourth
       (microarchitecture, sections 4.5 and 4.6).
     - +test=matrix_drop: 24 back-to-back 8x8 blocks at distinct
       positions, 12 with all 16 matrix modes and 12 with modes 7 and
       15, against the model.
   * - R24
     - The one-mode figures (up to 41 cycles a mode) did not match the
       plan's own count, blocks on the top row need 41 requests, and
       blocks on the bottom row read their clamped rows from one macro.
     - minor
     - The figures are measured on every position set and stated in the
       specification (section 4.2). A packed word past row 63 is read as
       the word of row 63 with its last sample repeated, so the bottom
       row takes the same 8 left requests as any other.
     - +test=matrix_order: streams of one mode, and of one angular and
       one matrix mode, on the top row (by = 0), the bottom row (by =
       48) and inside the tile (FIGURE cycles_per_mode_one_top, _bottom
       and _inner, goals at most 32, and cycles_per_mode_pairs_top,
       _bottom and _inner, goals at most 32).
   * - R25
     - Matrix modes skipped late. Issue waits for the boundary load,
       which waits for a half, and the plan did not say how a block
       whose matrix modes are all skipped is closed, or how its tile is
       released when it is the tile's last block.
     - minor
     - The last regular descriptor of a block is picked only after
       every matrix mode is issued or skipped, and carries
       ds_last_mode. A block with no mode left closes with one ds_empty
       descriptor. ds_last_block goes with the closing descriptor, so
       the tile is released as for any block (microarchitecture,
       section 4.7).
     - +test=isolation: tiles of four 4x4 blocks of one angular and one
       matrix mode, with CONTROL.MATRIX_EN cleared (40 trials) or a
       3-cycle pulse (60 trials) landing between the last command and
       the last records. Every block gives three records with its
       angular mode ranked, and the next tile's beats are taken.
   * - R26
     - 4x4 boundary load. The plan gave one bd_we write for a 4x4
       block, but a write carries eight samples of one side.
     - minor
     - A load writes each side separately, one write a side for 4x4
       (samples in bits 39:0) and 8x8, two for 16x16 and four for 32x32
       (microarchitecture, section 4.6).
     - +test=workload: the all-matrix 4x4 phase, 40 blocks of all 32
       matrix modes, against the model.
   * - R27
     - A short isolation pulse. The clamps take the raw pin, so a 600 ps
       low pulse ending 100 ps before a clock edge can zero a weight on
       its way into a lane register while the synchronizer samples high
       and never opens the keep window.
     - minor
     - pwr_mip_iso_n must stay low for at least 3 ns, three cycles of
       clk (specification, section 5.1, and interface, section 1).
     - Gate-level simulation with SDF and a pulse during a product, not
       run.

2.2 Blocks of one mode
----------------------

The findings on the change for 16x16 blocks of one mode are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R28
     - Block n+2 inside the tile at (16,16) is gathered while block
       n+1, of horizontal mode 18, is evaluated. A transposed block
       reads 16 source rows on the even macro and then 16 on the odd,
       not eight and eight as the plan assumed, and one top request
       register asked for even groups first. The even groups waited
       through the odd macro's reads, and the gather's loop took 49
       cycles against 33 (48 on the left edge, 45 for a matrix block's
       gather). The claim that port B takes 13 cycles wherever port A
       stands did not hold.
     - serious
     - The top row is kept as a list of even groups and a list of odd
       groups, and each cycle the next word goes to the macro that port
       A leaves free, known a cycle ahead. Behind a transposed block the
       last inner or left-edge request comes 17 cycles after the first,
       and the loop takes 32 cycles, within 33 (microarchitecture, sections
       7.1 and 7.4.3). Reading transposed sub-blocks in the source's
       raster order was not taken, because it changes the beat order of
       the issue, the projection fill and the drains.
     - +test=one_mode_phase: one-mode streams with block n+1 horizontal
       (mode 18) or a transposed matrix mode, inside and on the left
       edge, with cand_ready stalls of 1 to 16 cycles to sweep the
       phase, FIGURE cycles_per_mode_one_inner and cycles_per_mode_lists
       at most 32.
   * - R29
     - An 8x8 block of one angular mode and 16 matrix modes. Its
       angular beats are issued before most of its matrix descriptors
       are picked, because the local queue and kiln_satd's queue hold
       only 12. Releasing the half in the cycle of the last issue
       required every pick to be done in that cycle, so the half was
       never released and the stream hung. A 4x4 block of planar and 32
       matrix modes failed the same way.
     - serious
     - Each half has an issue flag, set by the last beat of the block's
       last regular mode (marked at its pick) or at acceptance for a
       block with no regular mode. The half is released in the later of
       that issue and the block's last pick (microarchitecture, sections
       4.6, 6 and 7.4.4).
     - +test=release_late_pick: sustained 8x8 streams of one angular and
       16 matrix modes and 4x4 streams of planar and 32 matrix modes,
       against the model, with a bound on the release of every accepted
       half.
   * - R30
     - An 8x8 block at (8,8) reads its left column, column 7, one row a
       word from the even macro. The grant rule knew only top words on
       a fixed macro and packed words on either, so with port A on the
       even macro the left word was served by the odd macro at the same
       address, and bits 119:80 of that word, which hold no column for
       row 8, became p[-1][0]. Every 8x8 block at bx = 8, 24, 40 or 56
       and 4x4 blocks away from columns 15, 31 and 47 were exposed. The
       port table had no ports for the change.
     - serious
     - Every left word has a kind: neighbor, packed (either macro) or
       single-row (its own macro only). A single-row word is presented
       only when port A leaves its macro free, and a top word goes first
       when both could. The ports are in the tables of section 3.1
       (microarchitecture, section 7.4.3).
     - +test=left_fixed: 8x8 blocks at bx = 8, 24, 40 and 56, each right
       after blocks whose SATD reads the even macro, against the model.
   * - R31
     - The plan presented two requests a cycle. On the top row a
       neighbor word and a packed word could both be served and return
       together on the one-word path, on the corner two neighbor words
       met on kiln_nbrmem's single read port, and on the left edge the
       neighbor read depended on kiln_srcmem's grant in the same cycle,
       a path from port A's registers in kiln_satd through kiln_srcmem,
       kiln_refgen and kiln_nbrmem into kiln_ingest with no budget.
     - minor
     - kiln_refgen presents at most one word a cycle, chosen a cycle
       ahead from kiln_satd's registered request of the next cycle
       (ra_ahead_en, ra_ahead_buf, ra_ahead_odd), and registers it, so
       port B is never refused and no grant returns. A left word follows
       the last top neighbor word. The new path has a budget of 642 ps
       at SS against 750 ps (microarchitecture, sections 6 and 7.4.3).
     - STA at SS of the paths from u_satd's ra_ahead registers to
       u_refgen's registers: 497 ps on the synthesized netlist with
       ideal wires (run r35); after placement, not run yet.
       +test=one_mode_phase: top-row, left-edge and corner one-mode
       streams against the model.
   * - R32
     - The plan said a tile buffer is released when SATD reads the
       tile's closing descriptor. 16x16 and 32x32 blocks read their
       source again for each mode, so if the tile ends with a 32x32
       block at (0,0), the next tile's writes could start while port A
       still reads the last mode.
     - minor
     - The RTL releases the buffer when the data of the closing
       descriptor's last port A read has landed, and the document now
       says so (microarchitecture, sections 4.7 and 7.4.6).
     - +test=tile_release_tail: tiles back to back, each ending with a
       32x32 block at (0,0), against the model.
   * - R33
     - The four-bit sequence numbers and the product policy that
       compares them were not defined, and the specification still
       allowed four blocks in flight.
     - minor
     - Sequence numbers count acceptances in four bits, are held with
       the reference half and copied into the beat and product queue
       entries, and a product goes before a beat of a later block, a
       difference of 1 to 4 (microarchitecture, section 7.4.5). The
       specification allows five blocks in flight (section 4.2).
     - Document check. +test=isolation with five blocks in flight.
   * - R34
     - A stream of one-mode 16x16 blocks R, R, R, M with a transposed
       matrix mode, with a third reference half and the array queue of
       24. The matrix block is gathered and loaded early, but its 16
       words may take an array cycle from block m-1's beats only while
       13 beats are pushed or in flight, so with the queue full 12 words
       go ahead and the last four follow the block's last beat. The
       last word then issues about eight cycles before SATD needs the
       first drain beat, which comes about nine cycles after it, and
       SATD waits four cycles or more every four blocks.
     - serious
     - The array queue holds 31 beats, so a full queue lets 19 words go
       ahead of the beats (microarchitecture, section 7.4.12.2). The
       product policy is stated in section 6.
     - +test=matrix_order: the one-mode phase sweep (section 7.4.11),
       streams that mix modes 18 and 50, DC and matrix modes 0, 1, 6
       and 7 at random inside the tile, on the top row, on the left
       edge and in the corner, with cand_ready stalls of 0 to 16
       cycles (FIGURE cycles_per_mode_one_phase, sign-off goal at most
       32).
   * - R35
     - Utilization. A third reference half adds about 1,320
       flip-flops, 33 clock gates and the selects on the window, fill
       and boundary load paths, more than R20's three slots, which
       were rejected at 55.4% of the frozen outline.
     - serious
     - The third half is replaced by two matrix slots that hold only
       what a boundary load reads, 16 samples a side (section 7.4.12).
       The third half raised the floorplan's utilization from 54.6% to
       57.1% (run r44). The slots' figure is given in section
       7.4.12.3, and the placed utilization stands with its band in
       signoff/pending.
     - make build/kiln_rmd/synth/kiln_rmd.v and the top's floorplan
       (run r44), the floorplan check in CI and scripts/cell_share.tcl
       on the placed top.
   * - R36
     - The section on the third half claimed that gather, load, product
       and storage end in time with no step count.
     - minor
     - Section 7.4.12.2 gives the steps of the least favourable order
       from the release of block m-3's half to the first drain beat at
       SATD.
     - Document check, and the run of R34.
   * - R37
     - Release of a matrix slot. A matrix-only block B behind a regular
       block A has its issue flag set at acceptance and its pick done
       long before A's last beat. If a place were freed on its own
       conditions, the slot would be free before half 0, a block D
       could be accepted over A's ring entry, and A's half would never
       be released.
     - serious
     - A place is released only when its block is at the ring's
       release pointer, so places are freed in ring order and the ring
       holds exactly the busy places (section 7.4.12.1).
     - +test=place_order: streams of A (planar and mode 50), B (one
       matrix mode), C (one angular mode), D (one matrix mode), and of
       M, M, M, R and R, M, M, R, against the model. It fails on a
       mutant that frees the place at the pointer as soon as any place
       meets its own conditions. A mutant that frees the place that
       meets them changes only timing, since picks and loads still go
       in ring order, and passes every run.
   * - R38
     - Ring full and empty. With every place accepted and none picked,
       and with every place picked and none released, the pick
       pointer stands on the same entry, and the plan gave no rule to
       tell the two apart.
     - serious
     - Each pointer acts only while the place of its entry is busy and
       the pointer's own flag (gathered and not picked, or matrix
       modes not all decided) says that the block waits for it. Every
       block behind a pointer has its flag set, so a stale entry never
       acts (section 7.4.12.1).
     - +test=place_order: cand_ready held low for 100 to 200 cycles
       with blocks of many modes queued, against the model.
   * - R39
     - The step table ignored the rule that a block is accepted only
       while the gather is idle. With both gathers before the matrix
       block behind transposed blocks, the block is gathered 37 cycles
       before its first drain beat is needed, not 65, and the margin
       is one to three cycles.
     - minor
     - The table in section 7.4.12.2 gives that order, with a margin of
       two cycles. Every one-mode stream of the phase sweep runs at
       32.0 with nine seeds (run r44).
     - +test=matrix_order with seeds 3, 21 to 24 and 201 to 204
       (FIGURE cycles_per_mode_one_phase).
   * - R40
     - Blocks of no mode, and matrix-only blocks whose modes are all
       skipped, still take a slot and a gather. With one slot, R, E, M
       put the matrix block into a reference half behind the empty
       block's release, about 25 cycles late.
     - minor
     - Two slots, so the next matrix block takes the second
       (section 7.4.12.2). A slot block with no mode is still
       gathered.
     - +test=place_order: R, E, M and E, E, M streams (FIGURE
       cycles_per_mode_place_order, 38.4 to 39.3 over seven seeds, for
       information) and matrix-only blocks while MATRIX_EN is clear,
       against the model.
   * - R41
     - The documents disagreed. The specification still gave an array
       queue of 24, the port table of section 4.6 gave bl_slot one bit
       wide and gs_half and gd_half no width, and the plan gave no
       measured rate for the change.
     - minor
     - The specification (section 4.2) gives 31 beats and the measured
       rates, and section 4.6 gives the two-bit place ports.
     - Document check.

2.3 Registers, resets and isolation
-----------------------------------

The findings on the register port, the resets and the power domain are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6
     - A weight load overlapping isolation or a core reset left
       WEIGHTS_READY set over a partial table. Software reloads before
       isolation is released, and the words written while kiln_mip is
       in reset are lost.
     - serious
     - While kiln_mip is in reset, WEIGHTS_READY is held at 0 and
       WEIGHTS_LOST is set. Weight writes and WEIGHTS_READY writes in
       that time are acknowledged without effect and set WEIGHTS_LOST.
       WEIGHTS_READY can be set only while WEIGHTS_LOST is clear, and
       MIP_ISOLATED and MIP_RESET are readable.
     - +test=isolation: a load across the release of isolation, a core
       reset in mid-word and writes in reset, each followed by a check
       that matrix modes stay off until a full load.
   * - R7
     - A reg_clk reset arrived while a weight write was held on the clk
       side behind matrix reads (a 4x4 matrix run keeps the macro busy
       for 64 cycles, longer than the register reset). The next request
       then took that write's acknowledge.
     - serious
     - The clk side completes every request in a fixed number of
       cycles. A completed word waits in a one-word write buffer, and
       the reg_clk side starts a weight write only when its
       synchronized copy of the buffer's full flag is clear.
     - +test=reg_reset: a reg_clk reset while a weight write waits
       behind matrix reads, then a read in the first cycle after the
       reset.
   * - R8
     - The keep window of three cycles after a matrix mode's last
       sample was one cycle shorter than the worst-case delay of the
       isolation synchronizer, so a clamped sample could be kept.
     - minor
     - The window is five cycles, and the sorter inserts a matrix cost
       only after the keep decision.
     - +test=isolation: pwr_mip_iso_n falls in each of the last cycles
       of a matrix mode.
   * - R9
     - With a synchronous reset in every flip-flop, rst_n cannot take
       effect at once, so beats accepted at the first two edges after
       the pin fell were lost with no rule to say so.
     - minor
     - The specification states that a reset takes effect at the third
       rising edge of its clock after the pin falls, and that transfers
       accepted before it are lost.
     - +test=core_reset and +test=reg_reset take each reset at the
       third edge, and +test=reg_reset checks the edge at which reg_ack
       falls.
   * - R18
     - With WEIGHTS_READY set and all-matrix 4x4 traffic, a weight
       macro is read every cycle. A weight update fills the write
       buffer, which writes only in a cycle with no matrix product in
       flight. No such cycle comes, the next WEIGHT_DATA write is held
       with reg_ack low, and software can no longer reach CONTROL to
       stop the traffic.
     - serious
     - While the write buffer is full the scheduler starts no new
       matrix product, so the word is written within one product time
       and the held write completes (specification, section 5.3).
     - +test=registers: weight writes during all-matrix 4x4 traffic,
       each access acknowledged within 40 reg_clk cycles.

2.4 Budgets
-----------

The findings on the physical budgets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - With three bump rows a VDD bump carried about 7.4 mW (about 2.4%
       drop against the top's 2.0%), and one bump fed the whole band
       above kiln_mip (about 3.9%).
     - serious
     - Four bump rows at y = 6, 46, 86 and 126 um, 28 bumps, about
       5.4 mW per VDD bump, and wide M8 and M9 straps.
     - signoff ir on the first routed grid of each level, with the
       bumps as power sources. kiln_mip read 0.57% on VDD_MIP and 0.77%
       on VSS against its 0.4% share (run r08), open; the top is not
       run yet.
   * - R11
     - kiln_mip's own clock latency was left out of the budget: 300 ps
       to the top's leaves and about 85 ps inside kiln_mip gave 385 ps
       of insertion against 350 ps, and 85 ps of skew against 80 ps.
     - serious
     - kiln_mip's clock pin is driven from an early tap of the trunk.
       The budget is 300 ps to the top's leaves and 150 ps inside
       kiln_mip, with both ending level.
     - The flat skew and insertion script over both levels at every
       corner. kiln_mip alone has 71 ps of skew and 223 ps of insertion
       at SS (run r08), and the top's registers are clocked up to about
       420 ps after the pin (run r09), open.
   * - R12
     - The power run was not the specified peak, because a 16x16 matrix
       mode leaves the array idle half the time.
     - serious
     - The workload run ends with an all-matrix 4x4 phase, in which a
       mode takes 2 array cycles and 2 SATD cycles and a weight macro
       is read every cycle. Its start and end are printed as FIGUREs
       and bound the power window, and the run proves 2 cycles per
       mode inside it (R16).
     - +test=workload, then signoff power and ir on that window
       (kiln_mip 24.6 mW in run r08).
   * - R13
     - The planned cell counts left out hold repair: 300 ps of hold
       uncertainty on reg_clk at FF, and about 50 ps at each of the
       1,490 macro inputs.
     - minor
     - The counts are at synthesis, with hold buffers counted on top,
       and the HB delay cells are freed for hold repair.
     - The first routed pass, with hold buffers reported by cause.
       The trees took 1,706 hold buffers in kiln_mip and 9,491 in the
       top, most of them on scan paths between registers of different
       leaves and on the reg_clk paths (runs r08 and r09).
