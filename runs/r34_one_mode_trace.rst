========================================
r34 Cycle trace of one-mode 16x16 blocks
========================================

The testbench's matrix_order run (seed 3) at commit d321171 gives 41.062
cycles per mode for the slowest 16x16 mode list, one angular mode alone,
and 39.3 to 41.9 (angular and DC) and 33.9 to 36.1 (matrix) by block row.
This run traced where the cycles go, to plan the change of the
microarchitecture (section 7.4).

1 Method
========

The bench was built with Verilator (--binary --timing) as sign-off builds
it, with plain models of the clock gate and AND2 cells, the kit's model of
the 256x128 macro with its writes corrected, and a temporary run that is
not kept in the repository. That run streamed 14 16x16 blocks of one mode
(angular, DC, planar or matrix, seed 21) inside the tile, on the top row,
on the bottom row, on the left edge (bx = 0, by of 16 or 32) or on the
corner (bx = by = 0), after a tile load, and a
monitor printed a line a cycle with the request of port B (granted or
refused), the macro read by port A, the gather state, the reference halves
and blocks in flight, the issue of beats and products, kiln_sched's array
credit, the pushes into both beat queues and the reason of every SATD
cycle without a pop. The same build first repeated matrix_order with seed
3 and printed the testbench's figures above, so the timing is that of the
bench. A short excerpt of the angular trace, from a block's acceptance
(ACC) to its gathered signal (GD), reads:

.. code-block:: text

   T 69832 B. AO GI H11 Ir.. C14 P10 U0 POPa REL0 FET
   T 69833 B. AO GI H01 Ir.. C14 P10 U0 POPa ACC0(4,8) FET
   T 69837 Bo AO GT H11 Ir.. C14 P10 U0 POPa FET
   T 69848 Bo AO GL H11 Ir.. C14 P10 U0 POPa FET
   T 69858 BO A. GL H11 I... C10 P10 U0 POPa
   T 69867 B. A. GI H10 I... C01 P00 U0 POPD ACC1(4,8) GD0
   T 69882 B. AE GW H11 Ir.. C12 P10 U0 POPS FET
   T 69883 B. AE GW H11 Ir.. C13 P10 U0 POPa FET

Requests on the odd macro (o) are refused while port A reads it (AO).
After the block's gathered signal, SATD finds no descriptor (POPD) and
then no source (POPS), and its next pop (POPa) comes 16 cycles after the
last pop of the block before.

2 Results
=========

Parts of the planned change were then tried for timing. A plusarg of the
temporary run forced port B's grant to 1, so the gather was never refused
and read wrong data, and the run's errors were suppressed. A second build
fed kiln_sched's push count from is_beat and is_dc instead of the array
queue's push, in a copy of kiln_rmd.sv outside the repository, so that a
reference half is released at issue and the next block accepted four
cycles after the last beat. The last column takes both. The rates of the
trace streams, in cycles per mode, are listed below.

=================  ========  ============  ============  ======
Mode, block row    Present   Release at    Port B never  Both
                             issue         refused
=================  ========  ============  ============  ======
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
=================  ========  ============  ============  ======

In the present design SATD waits 2.7 cycles per angular block for a
descriptor and 5.3 for its source. With the release at issue alone, the
inner gather starts while port A reads the odd macro for longer, and its
13 requests meet 19 refusals instead of 11, so nothing is gained there. The matrix streams with a gather that is never refused left the
gather idle with a free half for 110 cycles of ten blocks, all while
four blocks were unsent.

The build with the release at issue, and correct data, passed all twelve
testbench runs. Its matrix_order run printed the lines below (one-mode
figures changed, every pair and no-DC figure at 32.0), and its workload
run printed 32.000 and a peak of 2.000.

.. code-block:: text

   FIGURE cycles_per_mode_lists 40.562
   FIGURE cycles_per_mode_one_top 36.438
   FIGURE cycles_per_mode_one_bottom 41.312
   FIGURE cycles_per_mode_one_inner 42.500
   FIGURE cycles_per_mode_8x8_two 15.971
   FIGURE cycles_per_mode_4x4_two 10.300
   FIGURE cycles_per_mode_4x4_four 5.121
   FIGURE cycles_per_mode_4x4_six 3.381

The step times of the loop of two reference halves, the change that
follows from them and its expected figures are in section 7.4 of the
microarchitecture. No RTL in the repository changed.

3 Not checked
=============

DC and planar blocks were run inside the tile only, and the middle two
columns of the table were not run on every row. The column copy in the
even macro, the grant of a packed word to either macro, the two request
registers of the gather and a fifth block in flight were not simulated,
and the release was tried three cycles later than planned. The matrix latency from acceptance to the last
record was derived from the trace's pops and the 26-cycle result latency
of kiln_satd, not read from the records.
