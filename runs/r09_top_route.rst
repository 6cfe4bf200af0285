======================================
r09  Top clock tree and global routing
======================================

The top was taken from its placed database (placed again at commit 36b7f36's
scripts, +9.3 ps worst setup slack with ideal clocks, 54% utilization)
through the clock tree of commit 795ffe6 and the global routing of commit
3c3d398, on kiln_mip's early views (written from its clock-tree database,
163.5 ps mean insertion). The stages were run one by one with the
Makefile's command lines. The layout picture after this placement is
kiln_rmd_place_r09.png.

1 Clock tree
============

The first tree clocked the top's registers 62 to 461 ps after the clk pin.
The trunk from the southwest corner to the root at the middle of the core
takes 145 ps at SS, and the tree below it eight buffer levels to the
leaves, about 30 ps each. Two faults of the balancing step showed in the
hold report at FF, where a scan path from an ungated register at 219 ps
reached a register behind a subtree gate at 344 ps::

   u_coef/lane_coef[189]$_DFF_P_/CLK    218.9  (ungated leaf, delayed)
   u_regs/g_part[1].part_data[18]/CLK   344.2  (gate moved onto that leaf, then delayed with it)
   slack (VIOLATED)                     -51.3

A gate that had just moved up to a leaf was delayed again with that leaf's
registers, and the tap for kiln_mip aimed at the mean of the ungated leaves
(363 ps) rather than of all registers (399 ps). Both were fixed in commit
795ffe6. With the fixes the balancing target is the 419 ps mean of the
registers that gates drive directly, 1,026 ungated leaves get one more
buffer, and kiln_mip's pin is driven from clknet_1_0_1_clk (target
195 ps). The tree misses the insertion target by about 110 ps, because the
trunk and the eight levels below it are slower than the plan's 300 ps for
the top's leaves.

2 Global routing
================

With the reserve of kiln_mip's run (50% on M2, 15% on M3 to M7) the global
router had not removed its overflow after 30 extra iterations. Before any
iteration, 4,939 horizontal and 426 vertical gcells overflowed, nearly all
in and around kiln_mip's outline: every route between the top's west and
east halves south of y = 86 um passes the band north of kiln_mip, and the
router first drew some of them across the partition. With 25% on M2 and
none on M3 to M7 it ends with no overflow, at 18% use::

   M2             1052525        367029           34.87%             0 /  0 /  0
   M4             1520922        236308           15.54%             0 /  0 /  0
   Total          8475129       1498717           17.68%             0 /  0 /  0

Repair with routed parasitics then brought setup from -278 ps to -18.6 ps
(TNS -51 ps) and hold to +9.5 ps, at 58% utilization.

3 Detailed routing
==================

Detailed routing at eight threads was stopped by the kernel's
out-of-memory killer halfway through its first pass, at 35 GB of resident
memory, with 12,351 violations counted at 30% of the pass::

   Completing 50% with 12351 violations.
   elapsed time = 00:12:45, memory = 31978.65 (MB).
   Out of memory: Killed process 8017 (openroad.bin) total-vm:35353532kB

At four threads it grew just as fast, about 10 GB for each tenth of the
first pass, and counted the same 12,351 violations at 30%::

   Completing 10% with 0 violations.      memory = 11763.89 (MB)
   Completing 20% with 0 violations.      memory = 21989.17 (MB)
   Completing 30% with 12351 violations.  memory = 29373.40 (MB)

So the thread count is not the cause. kiln_mip's routing peaked at 7 GB
on 9,000 um2 of core, and scaled by core area (58,000 um2) the top would
need about 45 GB (an estimate by proportion), about what this machine has
(47 GB). The first pass alone was on course for more than that. That run was stopped at 30%, to leave
memory for other work. The top has no routed database, GDS or sign-off
run yet. Where the violations and the memory arise is not traced; the
band north of kiln_mip, where global routing needed every track of M3 to
M7, is the first place to look.
