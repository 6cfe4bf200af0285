=====================================
r41 kiln_mip survivors of run r39
=====================================

The mutants check of kiln_mip in run r39 caught 28 of 30 mutants overall
and 19 of 20 in control logic. The three survivors are listed below. Each
changes an output of kiln_mip, which is why no proof replaced it, but none
of them can change a port of kiln_rmd under the stimulus that the
specification allows. The bench is therefore unchanged, and this record
gives the reasons and a probe that supports them.

======  =======  ====================================================================
Number  Draw     Mutant
======  =======  ====================================================================
11      all      kiln_mip_bdry write_valid stuck at 1 (line 39)
22      all      kiln_mip_bdry sum_valid stuck at 1 (line 161)
101     control  kiln_mip_upsample beat_valid loaded with 1 out of reset (line 260)
======  =======  ====================================================================

1 Boundary write and sum enables
================================

The input register of kiln_mip_bdry is clocked by bd_we, and its sum
and store registers by write_valid and sum_valid. None of them has a
reset. With write_valid stuck at
1, every cycle writes the last chunk that the input register took into the
top or left bank, the block size and (through sum_valid) the reduced
entries that it addresses. With sum_valid stuck at 1, every cycle writes
the last sums into the reduced entries that they address. A repeated write
stores the value that the location already holds, because the location
was last written by that same chunk. Before the first chunk after
power-up, the mutants write the registers' start values into stores that
no load has filled yet. Two kinds of write are new:

* a chunk that arrives while kiln_mip is in reset (bd_we with rst_n low)
  is taken by the input register but written only by mutant 11;
* a chunk whose sum stage is reached as the reset starts is written into
  the reduced store only by the mutants.

Both need kiln_mip's reset low after the load of that boundary half has
started. A load starts only while the scheduler's mip_ready is high, and
mip_ready is the same signal as kiln_mip's rst_n. Any cycle with mip_ready
low clears the half's clean flag, and every mode of that load is then
dropped (specification, section 5.2). The half is used again only after
its next load, which writes every chunk that its modes read (one chunk a
side up to 8x8, two for 16x16, four for 32x32, top before left) before
its first product reads the input vector. The new writes therefore reach
pv_data and the upsampler only for modes that are dropped. kiln_rmd takes
pv_data only in the array cycle that its own stage pipeline marks, and
the cost of a dropped mode is never ranked.

2 Upsampler beat valid
======================

The mutant loads beat_valid with rst_n instead of up_en, so the fetch, row
and output registers of kiln_mip_upsample are clocked in every cycle out
of reset. Between beats they recompute the last beat from the current
buffer and boundary contents, and up_data changes where the design holds
it. During a beat the mutant and the design load the same registers in
the same cycles from the same contents, so a beat whose four stages all
fall outside kiln_mip's reset leaves with the same value.

kiln_rmd takes up_data only when its own copy of up_en, delayed by
UP_LATENCY (4) cycles on the core reset, pushes a beat into kiln_satd's
queue. A pushed beat can differ only where kiln_mip's reset fell within
its four stages. The mode's keep record is live from its first weight
read until ten cycles after its last drain beat, so that reset drops it.

3 Probe
=======

A temporary probe, not kept in the repository, ran each mutant as a copy
of kiln_mip beside the design's own, fed by the same nets, over the twelve
runs of the bench check and the three further runs of the top's
configuration. It counted the cycles in which the copies' outputs or
boundary stores differed, and compared the outputs where kiln_rmd uses
them: pv_data in the array's operand stage (stage_mx[4]) and up_data at
each push. A use counts as clean when kiln_mip was out of reset and the
clean flag of its boundary half was set, which every kept mode needs. The
totals over the fifteen runs (1,137,533 cycles) are given below.

=========================================  ========  ========  ========
Count                                      11        22        101
=========================================  ========  ========  ========
Chunks sent while kiln_mip is in reset     70        70        70
Cycles with a boundary store differing     24,108    16,890    0
Cycles with pv_data differing              13,841    10,263    0
Operand reads of pv_data                   81,316    81,316    81,316
Reads differing                            45        48        0
Reads differing, clean                     0         0         0
Cycles with up_data differing              0         0         70,441
Pushes                                     147,569   147,569   147,569
Pushes differing                           0         0         1
Pushes differing, clean                    0         0         0
Clean record openings                      16,078    16,078    16,078
Clean openings with the store differing    0         0         0
=========================================  ========  ========  ========

Every difference comes from the isolation and isolation stream runs,
except that of up_data, which every run with matrix modes shows between
beats. The first differing reads and the one differing push were:

.. code-block:: text

   PROBE pv_read_diff at 33397000: half 0 mip_rst_n 1 clean 0
   PROBE push_diff at 129482000: mip_rst_n 1 clean 0 iso_n 1 reset_recent 0000000000111000

The push came three cycles after kiln_mip left a reset of three cycles,
on a half whose clean flag that reset had cleared.

4 Results
=========

Each mutant was applied to a scratch copy of the RTL, outside the
repository, as written in the table at the top, and the bench was built
with the Verilator options of the bench check. All fifteen runs passed on
each mutant, as on the unchanged RTL. The mutants check is compared below.
It was not run again, since the bench did not change.

=========  =======  ==========  ==========
Level      Draw     Before      After
=========  =======  ==========  ==========
kiln_mip   all      28 of 30    28 of 30
kiln_mip   control  19 of 20    19 of 20
=========  =======  ==========  ==========

No run was added, so the bench's time and its FIGURE lines are unchanged.
The trace leaves out the shift mode. There scan_en opens every clock
gate, and kiln_mip_bdry's block size register, which is written under
write_valid without a gate, differs under mutant 11. The integration notes
(section 10) require scan_en low in the functional modes, and the bench
holds it low. Coverage and gate simulation were not run.
