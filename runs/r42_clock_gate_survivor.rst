========================================
r42 Clock gate survivor of the upsampler
========================================

Run r39's mutants check at the top level caught 29 of 30 mutants in the
full draw. The survivor inverts the clock at one clock gate of kiln_mip's
upsampler:

.. code-block:: text

   survivor 9 (all): rtl/kiln_clock_gate.sv:12: u_mip.boundary.reduced_half[0].
   reduced_side[0].reduced_index[0].entry_gate.clk inverted at pin CLK of
   u_mip.upsampler.entry_line[5].entry_column[6].entry_buffer[0].value_gate.u_icg

The first name is the core clock net after flattening, which takes the
name of one of its aliases (a clock gate pin in kiln_mip_bdry). Only the
CLK pin of the one gate is inverted. That gate clocks the value register
of reduced buffer 0 at row 5, column 6. This record shows that no port can
see the change in zero-delay simulation, so no bench run was added.

1 What the mutant changes
=========================

The ICGx1 latch is transparent while its CLK pin is low. With CLK
inverted, the latch holds the enable of the clk high phase and GCLK rises
at the falling edge of clk. The enable (write_valid and the segment decode)
and entry_data come from registers on the rising edge, so the entry stores
the same value half a cycle early. A read differs only when it is taken on
the rising edge on which the unmodified entry stores, since that read
returns the old value in the design and the new one in the mutant.

The entry is written only by reduced word 11 of a 16x16 or 32x32 product
into buffer 0, or word 13 of a transposed one. It is read only by the beats
of a 16x16 or 32x32 drain of buffer 0 that use reduced row 5, through the
odd row select (pair 2). A word taken (rd_take) in cycle t is stored on
edge t + 2, and a beat decided in cycle d is read on edge d + 3, so the two
meet only when the word is taken in the cycle after the beat's decision.

2 Why the ports never see it
============================

kiln_sched takes a word for a buffer only while the buffer is free or
being written, and a product's words enter in order from word 0.

* While the buffer is being written, a beat that uses row 5 waits until at
  least 12 words are stored or taken in its decision cycle (all 16 for
  16x16 and for transposed products). Word 11 or 13 is then stored at
  least one edge before the read, and the early store changes nothing.
* A refill may start in the cycle after the last drain decision, so its
  first word is stored on the edge on which the last beat reads. That word
  writes row 0 or column 0 (and column 1 for a transposed 4x4), while the
  last beat of a 16x16 or 32x32 drain reads rows 6 and 7. Row 5 is last
  read by beat 29 of 31 (16x16) or 123 of 127 (32x32), and word 11 of
  the refill is taken 11 cycles after word 0 at the earliest. The store
  therefore comes at least 13 edges after the last read of the old value.
* kiln_mip's reset clears write_valid and beat_valid, which removes stores
  and reads but never moves one, and a core reset reaches kiln_mip a cycle
  after the scheduler. scan_en must be held low in the functional modes
  (integration notes, section 10). With it high every gate opens, which
  only shift mode does.

Run r07 gave the reason as a refill that comes only after the last drain
decision. The first word of a refill can in fact be stored on the edge of
the last read. The survivor rests on the rows that this word writes.

A temporary probe in a scratch copy of the RTL, not kept in the
repository, sampled each entry's gate enable and row select in the middle
of every cycle over the twelve runs of design.json and the three further
runs of signoff/kiln_rmd.toml. Its figures for the entry are listed
below. The six runs that never store the entry are left out.

===============================  ======  =======  =========  ============
Run                              Stores  Reads    Same edge  Smallest gap
===============================  ======  =======  =========  ============
test=workload,seed=1             120     960      0          13
test=sizes,seed=2                7       128      0          13
test=matrix_order,seed=3         1,015   8,792    0          13
test=stalls,seed=4               12      96       0          13
test=isolation,seed=8            10      80       0          29
test=few_modes,seed=9            17      352      0          13
test=matrix_drop,seed=10         9       192      0          17
test=isolation_stream,seed=12    490     3,952    0          29
test=tile_release_tail,seed=15   1       32       0          none
===============================  ======  =======  =========  ============

The gap is counted from the last read of the entry's row to the next store
of the entry. Elsewhere the probe found 14,192 reads on a store edge, all
but 12 of them in rows 2 and 3, columns 0 and 1. There the first word of
a transposed refill, which writes column 0 (and column 1 for 4x4) of rows 0
to 3, meets the last beat of a 4x4 or 8x8 drain, which reads rows 2 and 3.
The other 12 are in row 7 on beats of reduced row 0, whose odd row is
replaced by the top boundary.

3 The same inversion where a read meets the store
=================================================

The same inversion on the gate of row 2, column 0 of buffer 0, applied to
another scratch copy, fails five runs (workload, stalls, reg_reset,
isolation and release_late_pick):

.. code-block:: text

   ERROR at 117526.5 ns (cycle 117526): block 21 tag 21 size 4 at x4 1 y4 0:
   records differ from the model (matrix modes on)

An early store that meets a read with a new value therefore reaches the
candidate records, here in five of the nine runs in which the probe finds
such a read for that entry. The four others pass and were not traced
further. For row 5, column 6 no read ever meets a store.

4 Checks that see an inverted clock in a netlist
================================================

The gate lies in kiln_mip's netlist, so kiln_mip's own sign-off run would
judge it. Its rtl check compares each register's clock source and edge with
the RTL, and its equiv check each register's clock and edge with the
synthesized netlist, so a value register on the falling edge fails both.
Gate simulation has no delays and runs the same bench, so it would miss the
change for the reason above. In shift mode the falling-edge flop passes its
bit on within the same cycle and still inverts it, so chain 14 or 15 would
match no length in the scan shift simulation, which would fail. Timing
would treat the register's paths as half-cycle paths, which need not fail.

5 Results
=========

The outcome of each scratch build over the fifteen runs is listed below.

=============================  ===========  ==========================================
RTL                            Runs passed  Output
=============================  ===========  ==========================================
Unmodified                     15 of 15     Reference
Survivor 9 (row 5, column 6)   15 of 15     Every line, FIGURE lines included, as above
Row 2, column 0 of buffer 0    10 of 15     Records differ from the model
=============================  ===========  ==========================================

The bench, the configuration and the mutants tally are unchanged (top
level 29 of 30 in the full draw and 18 of 20 in control, as in run r39).
No run was added, so the bench time is unchanged. The scratch builds used
the bench check's Verilator options on rtl/ and tb/ as committed, and each
run took 0.1 to 4.7 s. The mutants check, the rtl and equiv checks on a
mutated netlist and the scan shift simulation were not run, so section 4
rests on the checks' stated items and the script's comparison.
