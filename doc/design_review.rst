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
pass over the same plan. Results of the runs are kept with the runs, not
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
       SATD reads and 35 gather reads in a 64-cycle block, and the next
       block was gathered too late for its product. Fix: the source
       layout alternates the macro of a column group by row, the
       reference register has three slots, the gather of one block
       overlaps the end of the previous, and kiln_mip's two boundary
       halves are loaded from the register when free (microarchitecture,
       sections 3.1, 4.6 and 7). Expected 32 cycles a mode for every
       list of two modes or more. Blocks of exactly one mode stay below
       the rate (about 35), which the specification states.
     - +test=matrix_order: 16x16 blocks of a few angular modes and
       matrix modes without DC (bench limit 32), and blocks of one
       angular and one matrix mode (FIGURE cycles_per_mode_pairs,
       sign-off goal at most 32, listed as open).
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

2.2 Registers, resets and isolation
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

2.3 Budgets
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
