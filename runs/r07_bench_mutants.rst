==================================
r07 Testbench and mutants
==================================

The testbench has eleven runs, which took 30.5 s together on a loaded
machine. Sign-off's design, bench and mutants checks were run at both
levels on the tree committed with this record (lock, design, bench and
mutants all PASS). The first mutant runs left survivors, and each got a
run that catches it where the ports can show it:

===========================================  ===================================
Survivor                                     Caught by
===========================================  ===================================
kiln_sched mip_done stuck at 0               +test=matrix_drop (the run hangs)
kiln_sched open_pointer bit 4 stuck at 0     +test=matrix_drop (a dropped mode
                                             is kept)
kiln_refgen top address bit 3 stuck at 0     +test=gather (every size at every
                                             column, both tile buffers)
kiln_candout push stuck at 1 for one slot    +test=gather (the record queue
                                             full at every entry)
kiln_mip with only the workload run          all runs at kiln_mip's level too
===========================================  ===================================

The survivors that remain cannot be seen at the ports, for the reasons
below. They are listed here because they are weaknesses of the bench, not
of the design.

* An inverted clock on one clock gate of the upsampler's reduced buffer
  writes that entry half a cycle early. The entry is never read in the
  cycle after it is written, because a buffer is refilled only after its
  last drain decision.
* kiln_mip_bdry write and sum enables stuck active, or one left bank's
  write enable inverted, rewrite an entry with the value it already holds,
  or write while kiln_mip is in reset, when no matrix mode can use it.
* kiln_mip_bdry sum_side stuck at 1 writes a top chunk into one left
  entry, which the gather always overwrites with its own value before any
  product reads it, because top chunks come first.
* kiln_sorter not waiting for a keep decision: the decision arrives at
  least 21 cycles before the cost at the current SATD depth, so the wait
  is never exercised.
* kiln_mip_upsample beat_valid held by reset: the core takes kiln_mip's
  output only in the cycle that its own fixed-latency delay marks.

Coverage, gate simulation and the equivalence checks were not run.
