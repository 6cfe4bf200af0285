========================================
r43 Start state and the bench's figures
========================================

The matrix_order run gives other rate figures when Verilator starts every
variable at random (+verilator+rand+reset+2) than when it starts them at 0,
as the bench check does, and the workload's peak window moves. Every run
still passes. The README put the difference down to a register of the
design without a reset. It comes from the testbench instead: its clock
variable has no start value, and a start value of 1 adds one random draw
at time 0, which changes the stimulus of the whole run. No register of the
RTL changes a figure or a qualified port. The RTL and the bench are
unchanged.

1 What was seen
===============

The bench check's build of commit 4e972fa (its Verilator options on rtl/
and tb/ as committed, --x-initial unique) was run as follows, the second
time with +verilator+rand+reset+2 added:

.. code-block:: text

   ./obj/bench +verilator+seed+1 +test=matrix_order +seed=3 +period_ns=1
   ./obj/bench +verilator+seed+1 +test=workload +seed=1 +period_ns=1

The figures that differ are listed below.

=====================================  ============  ============
Figure                                 Start at 0    Random start
=====================================  ============  ============
cycles_per_mode_one_phase              37.250        36.125
cycles_per_mode_8x8_two                13.343        12.786
cycles_per_mode_4x4_two                9.571         9.714
cycles_per_mode_4x4_four               5.200         5.071
peak_start_ns (workload)               117654.5      117494.5
peak_end_ns (workload)                 119766.5      119606.5
=====================================  ============  ============

The summary lines differ as well, in the highest cost seen and, for the
workload, in the size of the mode lists:

.. code-block:: text

   start at 0:    3013 blocks checked, 238794 cycles, highest cost 681753
   random start:  3013 blocks checked, 238821 cycles, highest cost 495733
   start at 0:    sustained phase: 20 blocks of 16x16, 37 modes each on average
   random start:  sustained phase: 20 blocks of 16x16, 33 modes each on average

A cost is compared with the reference model for every record, so a
different highest cost means different samples. The stimulus differs, and
the design does not.

2 First differing signal
========================

A scratch copy of the build with --trace dumped the bench and the design
for the first 3 us of both starts. The pin rst_n rises at 40.8 ns, the
core reset ends at 42.5 ns and kiln_mip's at 45.5 ns. At 46 ns, 2,098 traced signals already differ. These are the registers
without a reset (most in kiln_refgen, the SATD transform and the array)
and the logic that they feed. The first signals that change differently
after that are shown below:

.. code-block:: text

   47000 kiln_rmd_tb.src_type[1:0] 01 10
   53500 kiln_rmd_tb.dut.u_ingest.is_source 0 1

src_type is driven by the bench. While src_valid is low, the bench drives
random values from $urandom on src_type and src_data, so the bench's random
sequence already differs at its first idle beat, before any transfer. The
port values were then logged at every rising edge of clk over the whole
run, with cand_data masked while cand_valid is low, reg_rdata while reg_ack
is low and the beat while src_valid is low. The first differences are in
the bench's data (a neighbor beat at 159.5 ns, a WEIGHT_DATA write at
359.5 ns), and the first in a port of the design is src_ready at 69.7 us:

.. code-block:: text

   signal                time (ps)  start at 0             random start
   src_data              159500     c5354ccb4400000000...  beec922868be6cc178...
   reg_wdata             359500     07fffcfb               f907fffc
   src_valid, src_ready  69710500   10                     11

3 Mechanism
===========

clk is declared without a start value (tb/kiln_rmd_tb.sv, line 15), and the
clock process sets it to 0 at time 0 (line 96). When the start value is 1,
that assignment is a falling edge at time 0. The process on the falling
edge of clk (line 424) then runs once more than with a start of 0, and
draws $urandom_range(99) for cand_ready (line 430). This happens after the
run's seed has been set at time 0 (line 2825), as a probe in a scratch copy
of the bench shows. The probe draws once after the seed and once after the
startup sequence, in both starts alike:

.. code-block:: text

   PROBE seeded 0 draw 479426221
   PROBE negedge 0                                (random start only)
   PROBE after startup 48500 draw 46722798        (start at 0)
   PROBE after startup 48500 draw 2110507195      (random start)

In this Verilator build, the extra draw in one process moves every later
draw of the bench's other processes, so the tiles, block positions, mode
lists, stall patterns and weights of the run all change. The workload's
sustained phase then holds 33 modes per block on average instead of 37, the
run ends 160 cycles earlier, and the peak window moves by the same 160 ns.
The rate figures change because the blocks that they measure are other
blocks.

Whether the edge occurs depends only on the start bit of clk. With
+verilator+rand+reset+2, Verilator seeds 1 to 8 gave the results below for
matrix_order, with the probe of the falling edge added.

=================  =====================  =========  =========
Verilator seed     Falling edge at 0      8x8_two    one_phase
=================  =====================  =========  =========
1, 4, 5, 6, 7, 8   yes                    12.786     36.125
2, 3               no                     13.343     37.250
Start at 0         no                     13.343     37.250
=================  =====================  =========  =========

4 Check with a start value on the clock
=======================================

A scratch copy of the bench with clk and reg_clk declared with a start of
0 ran all fifteen runs (the twelve of design.json and the three further
runs of signoff/kiln_rmd.toml) from a start at 0, all ones
(+verilator+rand+reset+1) and random starts with Verilator seeds 1 to 4.
The results are listed below.

=============================  ===========  ============================================
Bench                          Runs passed  Output against the start at 0
=============================  ===========  ============================================
As committed, random start     15 of 15     Summary line differs in all 15, FIGUREs in 2
As committed, all ones         15 of 15     As the random start, line for line
clk with a start of 0          90 of 90     Every line the same, in all six starts
=============================  ===========  ============================================

From a start at 0 the copy prints the same lines as the bench as committed,
FIGURE lines included. The start value of clk alone is enough: a copy with
only clk given a start value gives matrix_order the figures of the start
at 0 from the random start. With the clock fixed, the port log of
matrix_order is the same at every edge for both starts, qualified as in
section 2. The only unqualified difference is cand_data while cand_valid
is low before the first record (up to 69.8 us). cand_data in kiln_candout
has no reset and is loaded through its clock gate only when a record
leaves, so it shows its start value until then. The interface defines a transfer only where valid
and ready are both high, so this is allowed.

5 Specification and goals
=========================

The specification (section 6) lets a flip-flop have a synchronous reset or
none, and states what each reset clears. It requires no rate from a given
start state. Its rates (section 4.2) are for sustained streams, measured by
simulation and given as ranges, and the figures of both stimuli lie in
them: 12.786 and 13.343 against 12.6 to 13.4 for 8x8 blocks of two modes,
9.571 and 9.714 against 9.6 to 10.4 for 4x4 blocks of two, 5.071 and 5.200
against 5.0 to 5.2 for 4x4 blocks of four, and 36.125 and 37.25 against 32
to 37.2 for mixed one-mode blocks. The goals in signoff/kiln_rmd.toml are
maxima on the figures of runs with fixed seeds, so they assume the bench's
stimulus and not a start state of the design. The bench check starts at 0,
so its figures repeat. The pending one-mode figure (37.25) is the one of
the start at 0, and both stimuli miss the goal of 32.

6 Fix and cost
==============

The fix is in the bench: declare clk and reg_clk with a start value of 0,
two lines of tb/kiln_rmd_tb.sv. The bench check would then print the same
lines as now in every run, so no figure, goal or mutant count moves, and
the RTL and layout stay as they are. Gate simulation, which starts from
random values and from all ones, would then run the same stimulus as the
bench check.

The change followed as the next commit of the bench. Built with the bench
check's Verilator options, matrix_order (seed 3) printed the same FIGURE
lines from the start at 0, from all ones (+verilator+rand+reset+1) and
from a random start (+verilator+rand+reset+2), equal to those of the
bench as committed from the start at 0, and the workload run from a
random start printed the workload's lines of the start at 0.

Sign-off's bench, coverage, mutants and gate simulation checks then ran
on the changed bench at commit 2de338b, on run r39's final netlists
(signoff run --only bench,coverage,mutants,gatesim, seven jobs a level)::

   kiln_rmd  PASS bench 16 of 16, coverage 3 of 3, gatesim 24 of 24, mutants 2 of 2
   kiln_mip  PASS bench 14 of 14, coverage 3 of 3, gatesim 22 of 22, mutants 2 of 2

Every figure equals run r39's, and the mutants' survivors are the same
(runs r41 and r42).

7 Not checked
=============

* Gate simulation and the sign-off bench and mutants checks were not run.
  What the gate runs print from their random starts is inferred from the
  mechanism above.
* The waveform covered only the first 3 us, and Verilator traces arrays of
  at most 32 entries, so memories and large register arrays were not
  compared there. The port log covered matrix_order only. The other runs
  were compared on their printed lines.
* Random starts were tried with Verilator seeds 1 to 8 on the bench as
  committed and 1 to 4 on the copy. No proof was made that no register
  start value can reach a qualified port under other stimulus.
* The other simulators were not tried. Their random sequences differ from
  Verilator's, so the figures of a seeded run need not match across tools.
