===================================
r32 Bench against control survivors
===================================

Before this change, sign-off's mutants check caught 29 of 30 mutants overall
at the top level and 17 of 20 in control logic. The three control survivors
were the load enable of kiln_sched's clean flag for boundary half 1
(inverted), kiln_sorter's wait for a keep decision (removed), and
kiln_mip_bdry's sum_side stuck at 1 in the write enable of one left entry of
boundary half 1.

1 Clean flag of boundary half 1
===============================

With its load enable inverted, the clean flag of half 1 is written with
mip_ready in every cycle except the one in which the load starts. The flag
therefore follows mip_ready and no longer stays 0 once kiln_mip has been in
reset after the load. A matrix mode whose first weight read comes after a
short isolation pulse is then kept, although its boundary was loaded before
the pulse and the specification (section 5.2) drops it. Because the pulse
leaves the macros and the boundary store intact in simulation, the kept cost
is correct. The bench accepted any set of surviving matrix modes around an
isolation change, so the extra mode went unseen.

Matrix modes run in ascending k and are kept only from the start of their
block's boundary load, so when a block's matrix availability is on at its
command and only falls while the block is in flight, the kept modes must be
the first few that the block requested. The bench now checks such blocks
against every leading run of their matrix modes, and the others against any
set as before. The isolation stream run then sweeps a 3-cycle pulse over a
16x16 block of matrix modes 0 and 6 alone, 20 to 51 cycles after its
command, each offset twice so that both boundary halves are loaded. Without
a pulse, the load starts 27 cycles after the command and the records of
modes 0 and 6 open at 38 and 54. A pulse that falls between the two
openings drops mode 0 and, with the mutant, keeps mode 6, which is not a
leading run:

.. code-block:: text

   ERROR at 184199.5 ns (cycle 184199): block 1431 tag 151 size 16 at x4 4 y4 8:
   records differ from the model for every leading run of matrix modes;
   expected shows none kept

The sweep adds 29 us of simulated time to the isolation stream run (162 to
191 us), and every one of its 64 trials drops both modes on the design as
it stands.

2 Survivors that the ports cannot show
======================================

The keep decision of a matrix mode reaches kiln_sorter 11 cycles after the
scheduler issues the mode's last drain beat, and the cost of that mode
reaches the sorter's head at least 23 cycles after the decision, behind the
upsampler, the residual and both transform passes. The head therefore never
waits for a decision, and removing the wait changes no record. A temporary
probe of the sorter's queue, not kept in the repository, over eight runs (4,414 matrix modes, isolation runs
included) found no cycle with a matrix head and no decision present, and a
smallest margin of 23 cycles.

kiln_mip_bdry's sum_side stuck at 1 writes a top chunk's mean into left
entry 1 of half 1 at the reduced-store stage of that chunk. A load sends the
top side first and then the left side, so the left chunk of the same group
(group 0, or group 1 for 32x32) writes the same entry 1, 2 or 4 cycles
later, for chunk counts of 1, 2 and 4 per side. That write is no later than
the last write of the load, which precedes the first product on the half.
If kiln_mip enters reset between the two writes, the half's clean flag is
cleared and every mode of that load is dropped, and the next load of the
half rewrites the entry. The kiln_mip level has no bench of its own (it runs
the top's bench in place), so its ports see only this load order.

3 Results
=========

The mutants check before and after the change is compared below. Both
runs of each level used the same draw.

=========  =======  ==========  ==========
Level      Draw     Before      After
=========  =======  ==========  ==========
kiln_rmd   all      29 of 30    29 of 30
kiln_rmd   control  17 of 20    18 of 20
kiln_mip   all      28 of 30    28 of 30
kiln_mip   control  19 of 20    19 of 20
=========  =======  ==========  ==========

The clean flag mutant is now caught by the isolation stream run. At the top
level the clock gate of one upsampler buffer entry clocked on the inverted
edge still survives in the full draw. The kiln_mip level's survivors
(write_valid and sum_valid of kiln_mip_bdry stuck at 1, and the
upsampler's beat_valid held by reset) are those explained in run r07.

The mutants checks ran on d279f9d, whose bench check passed at both levels
(all twelve runs at the top, the eleven runs of kiln_mip's configuration).
The top-level check took 1,104 s and kiln_mip's 316 s. The next commit
changes only the sweep's printed tally. Its bench check at the top passed
too, with the twelve runs taking 24.2 s together on a loaded machine.
Coverage and gate simulation were not run.
