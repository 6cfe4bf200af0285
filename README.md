# kiln-rmd

kiln-rmd is a VVC luma intra mode estimation array for ASAP7 at 1.0 GHz. For
square blocks of 4x4 to 32x32 samples inside 64x64 source tiles it predicts
every requested mode (planar, DC, angular 2 to 66 and the matrix modes) on 32
shared signed 8x11 multipliers, measures the SATD of the residual, adds a
mode-bit estimate and returns the three cheapest modes of each block. The
matrix-intra section is the hardened partition kiln_mip on the switchable
supply VDD_MIP. The specification, the interface description, the plan
and the design review are in doc/.

<img src="runs/kiln_rmd_final_r50.png" width="400" alt="kiln_rmd after routing, run r50">

The current layout is run r50 (record runs/r50_clock_layers.rst),
built from the RTL of commit f4c05c4 with the flow of commit 7ff698b,
from run r48's placed top. The top's floorplan removes the synthesis
buffers before placement. Its clock tree copies a clock gate whose
registers lie far apart, hangs a lowest node on the nearest node of its
parent's level and moves a node far from its parent toward it. The
tree's nets above the leaves route on M6 and M7. Its ECO stage swaps
threshold voltages at both corners with kiln_mip's final views, and
routes again only where a miss is left. kiln_mip did not change, and
its layout is that of run r46. The sign-off command gave (kiln_mip in
run r49, on the same files):

    SIGNOFF PASS kiln_mip: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS kiln_rmd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The design is not signed off. Both levels pass the sign-off command,
but one of the project's own checks misses its target (section "Closed
and open"), and run r50 was built stage by stage, not by one make
signoff from a clean checkout. Of the project's own checks, scan shift,
the reset check, the four-state run, the power cycle, the clamp check,
flat timing over both levels, the SLVT share and the clock skew and
insertion at both corners pass on run r50's final files. The placed
utilization stays open (58.33% against the project's band of 53 to
55%).

Release 1.0 is commit 2be120e, tagged v1.0, with SIGNOFF PASS at both
levels in its release run r46 (record runs/r46_release.rst). It predates
the register port and command queue mends of run r47 and the clock trees
of runs r49 and r50. No later release has been tagged.

## Targets and results

Each figure names the run (the run table in runs/) and the commit that
made it. r50 is the current layout, from the RTL of commit f4c05c4, and r46 the
release run at commit 2be120e. Setup figures are at
SS with 5% OCV, 10% on the typical-only SRAM views and 30 ps
uncertainty, so every figure that involves an SRAM is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | slack >= 0 | top (sign-off): +18.9 ps in func and func_mip_off, +604.9 ps in shift; kiln_mip (sign-off, r49): +13.2 ps; flat timing over both levels: +11.5 ps | r50 7ff698b |
| Hold at SS and FF | slack >= 0 | top (sign-off): +3.0 ps at SS, +3.9 ps at TT, +2.9 ps at FF, in every mode; kiln_mip (sign-off, r49): +7.8 ps at FF; flat timing over both levels: +3.0 ps at SS, +2.9 ps at FF | r50 7ff698b |
| Throughput, 16x16 sustained | 32 cycles per mode | 32.0 | bench workload, 700926d; sign-off bench r49 |
| Throughput, one mode a 16x16 block across tile changes | 32 cycles per mode | 32.0 over seven tiles, sources first, lines first and mixed kinds (42 to 43 before the mend) | bench workload, f4c05c4; sign-off bench r49 |
| Throughput, matrix modes without DC | 32 cycles per mode | 32.0 (3 angular + 4 matrix a block) | bench matrix_order, 700926d; sign-off bench r49 |
| Throughput, one angular and one matrix mode a block | 32 cycles per mode | 32.0 | bench matrix_order, 31136e7; sign-off bench r49 |
| Throughput, lists of one to eight modes a 16x16 block, nine kinds | 32 cycles per mode | 32.0 for every list | bench matrix_order, r35 da708ef; sign-off bench r49 |
| Throughput, one angular and one matrix mode a 16x16 block, by block row | 32 cycles per mode | 32.0 on the top row, the bottom row and inside | bench matrix_order, 45ea88e; sign-off bench r49 |
| Throughput, one mode a 16x16 block, by block row | 32 cycles per mode | 32.0 top, bottom and inside (slowest of angular, DC and matrix); streams mixing regular and matrix blocks at random, with stalls, 32.0 | bench matrix_order, r44 8147bb2; sign-off goals r49 f4c05c4 |
| Throughput, 8x8 two modes, 4x4 two, four and six modes | 9.7 to 14.6; 7.0 to 12.1, 3.5 to 6.1, 2.3 to 4.1 (specification, section 4.2, any position, order and kind of mode measured) | the bench's streams inside the tile 13.17; 10.23, 4.93, 3.33; the slowest streams measured, one repeated position, 14.50; 12.00, 6.00, 4.00 (14.52; 12.01, 6.01, 4.01 with matrix modes) | sign-off goals r49 f4c05c4; probe of run r47 |
| Peak phase (all-matrix 4x4) | array and SATD busy every cycle | 2.0 cycles per mode | bench workload, 700926d; sign-off bench r49 |
| Cells at synthesis | about 44,000 top, 6,000 kiln_mip | 119,626 top, 12,446 kiln_mip; 133,232 placed cells in the final top (sign-off) | r48 bbf3810; r50 7ff698b |
| SLVT share | at most 35% | 17.1% of logic cells over both final databases (16.9% of all) | r50 7ff698b |
| Utilization at RTL freeze | 54% | 54.4% (outline 340.7 x 170.4 um) | r09 36b7f36 |
| Utilization of the fixed outline, rate changes included | 54% at freeze (53 to 55% placed, the project's band) | 56.3% at the floorplan without the synthesis buffers (57.7% with them); 56.6% in CI's placement; **58.33% placed, open**; 61.92% final | r48 bbf3810; r49 c819a1a (placement); r50 7ff698b |
| Clock skew, insertion | 80 ps, 350 ps | over both levels (scripts/clock_skew.tcl): skew 75.4 ps and insertion 345.4 ps at SS; 53.7 ps and 246.5 ps at FF | r50 7ff698b |
| Clock slew at TT | 60 ps | top 55.3 ps (sign-off's clocks check); kiln_mip 46.2 ps (r49) | r50 7ff698b |
| Static IR drop | 3% per rail at 1.25 x peak | at 1.25 x the peak window, both levels summed: VDD 1.71%, VSS 2.53%, VDD_MIP 1.14% (table below) | r50 7ff698b |
| Coverage | 90% of lines and branches | 99.9% and 99.7% top, 100% and 97.5% kiln_mip (r49) | r50 7ff698b |
| Mutants | caught by the bench | top 96.7%, control 90%; kiln_mip 93.3%, control 95% (r49); survivors listed below | r50 7ff698b |
| Routing, DRC, LVS, gate simulation | clean | both levels pass (kiln_mip in r49) | r50 7ff698b |
| Top routing | clean | 0 router violations, 1 h 17 min at 14 threads, 47.8 GB router peak; the ECO stage's swaps left no miss, so it did not route again | r50 7ff698b |
| kiln_mip sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | r49 583c6f4 (kiln_mip's layout of run r46) |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | r50 7ff698b |
| Hand-off views | built and read back | built and read back from run r50's databases, every item passed (top +18.9 ps setup at SS, +2.9 ps hold at FF) | r50 7ff698b |
| CI | about 20 minutes, passing | passes in .ci/run on a fresh clone of commit 25e30b6 (581 s), and earlier of 1ef0321 (613 s), cda081e (647 s) and 0859f50 (600 s), with the floorplan check at 56.6%; failed at that check on commit 80a2dc4 (58.0%) | r50, CI |

Static IR drop per rail, from sign-off's ir check on the window of the
workload's all-matrix 4x4 phase (each level's peak, at TT, with the
bumps as the top's sources and kiln_mip's M7 pins as its own), scaled
by 1.25 since drop is linear in current. The macros' power is the
configuration's 3 and 1.5 mW, the SRAM views are typical only and the
top counts kiln_mip at the 24.9 mW of its own run, so every figure is
an estimate.

| Rail | Top, at peak | kiln_mip, at peak | Sum at peak | Sum at 1.25 x peak | Limit | Run |
|---|---|---|---|---|---|---|
| VDD | 1.37% (9.57 mV) | n/a | 1.37% | 1.71% | 3% | r50 |
| VSS | 1.79% (12.5 mV) | 0.24% (1.66 mV) | 2.03% | 2.53% | 3% | r50 (kiln_mip r49) |
| VDD_MIP | 0.70% (4.87 mV) | 0.22% (1.52 mV) | 0.92% | 1.14% | 3% | r50 (kiln_mip r49) |

Surviving mutants of the sign-off runs r39, r45, r46, r47, r48, r49 and r50, the same in each: at the top, kiln_sorter's wait
for a keep decision removed and kiln_mip_bdry's sum_side stuck at 1 in
one left entry's write enable (both traced in run r32 to states that the
ports cannot show), and an inverted clock pin of one clock gate in
kiln_mip's upsampler (run r42: no read meets that entry's store edge);
at kiln_mip, kiln_mip_bdry's write_valid and sum_valid stuck at 1 and
the upsampler's beat_valid loaded out of reset (run r41: each differs
only after a kiln_mip reset whose modes the clean flag drops). None can
reach a port under legal stimulus, so none has a new test, and each
record gives its trace and a probe run in a scratch copy of the RTL.

## Closed and open

Closed in run r50 (flow of commit 7ff698b, RTL of commit f4c05c4):

- Clock insertion over both levels: 345.4 ps at SS against 350 ps
  (359.0 ps in run r49), and 246.5 ps at FF, with the skew at 75.4 ps
  and 53.7 ps. The top's clock nets above the leaves route on M6 and
  M7, and the trunk and distribution take 264 ps to the taps, against
  278 ps (record, section 1).
- The top's sign-off, SIGNOFF PASS, after the ECO stage swapped the
  driver of kiln_mip's up_beat[2], which the stage now times with
  kiln_mip's final views (record, section 2).

Closed in run r49 (flow of commit c819a1a, RTL of commit f4c05c4):

- The top's sign-off, SIGNOFF PASS, and kiln_mip's again, so the mends
  of run r47 (the register port's handling of a core reset, and the
  next tile's beats held behind a waiting block command) pass the
  sign-off command at both levels, and the hand-off views are rebuilt
  from run r49 and read back.
- Clock skew over both levels: 76.5 ps at SS and 54.7 ps at FF, against
  80 ps (95.2 and 80.3 ps in run r48). A lowest node of the tree hangs
  on the nearest node of its parent's level, and a node far from its
  parent moves toward it, so no branch runs across kiln_mip and back
  (record, section 1).
- The slew of scan_en's branches to the clock gate copies, which the
  tree stage now buffers again with scan_en free of case analysis.
- Flat timing over both levels: +21.1 ps setup at SS, +2.0 ps hold at
  FF, in every functional mode.

Closed in run r48 (flow of commit bbf3810): CI's floorplan check of the
top, with the synthesis buffers removed before placement, and the top's
clock pin slew at TT (record runs/r48_buffers_clones.rst).

Closed in run r47 (RTL of commit f4c05c4): the register port's handling
of a core reset, and the next tile's beats held behind a waiting block
command (record runs/r47_port_mends.rst).

Closed in release 1.0, on run r46's final files: SIGNOFF PASS at both
levels from one `make signoff` of a clean checkout, the clock pin slew
of run r45, the one-mode and mixed 16x16 rates of run r44, and the
power-domain checks on the final netlists (record runs/r46_release.rst).

Open, in signoff/pending with its figure and cause:

- The placed top's utilization of the fixed outline: 58.33%
  against the project's band of 53 to 55%, above the specification's
  54% at RTL freeze, with the matrix slots and the deeper array queue
  (run r44) and the twelve-entry command queue (run r47).

Because of this item make signoff would end with a failure status, in
its own checks. Both sign-off runs pass, and every other own check
passes on run r50's final files: scan shift, the reset check, the
four-state run, the power cycle with weight reload, the clamp check,
flat timing, the skew and insertion at both corners and the SLVT share.

Known limits of the flow and the design, none of them a sign-off item:

- The cell count is 2.6 times the plan's estimate.
- The top's detailed routing peaks at 46 to 47.4 GB on a machine of
  47 GB, most of it fixed by the routed area, the largest single item
  being the power grid's M1 to M2 via arrays (run r29), so it runs with
  nothing large beside it and with swap.
- The smallest margin that passes is the top's hold at FF, +2.9 ps
  (sign-off, run r50).

## Using the repository

The test command, which CI runs, is

    make ci

Its steps are listed below. They run side by side under make -k, every
step that can run does, and any failure fails the whole.

| Step | Level | What runs |
|---|---|---|
| Function | kiln_mip, kiln_rmd | `signoff run --only lock,design,bench,mutants,coverage`, at low priority on every core |
| Flow | kiln_mip | Synthesis to placement, and the early views written from the placed database |
| Flow | kiln_rmd | Synthesis to global placement without repair, legalized (place_norepair.odb) |
| Early | kiln_mip, kiln_rmd | `signoff run --early` on the placed database, the top's with kiln_mip's early views |
| Floorplan | kiln_mip, kiln_rmd | The floorplan and scan check (scripts/check_floorplan.tcl) on the placed database |

The top's placement in CI (PLACE_REPAIR=0) is the placement stage up to
its flow checks, then legalization. Its global placement is not
timing-driven, since the timing-driven passes keep the resizer's
buffering, and it adds no port buffers and runs no repair. The stage
still stops on each fault that CI is for. A constraint that matches
nothing stops it as the constraints are read. check_setup runs on the
placed netlist under the same constraints, which the timing-driven
passes do not change, and stops it on an unconstrained endpoint. The
macros are fixed at the floorplan, and one off the die, unfixed, turned
other than R0 or MY, or over another stops it. The power grid stage
stops on any unconnected supply pin, and this placement adds no cell
after it (the full stage adds about 7,100, which the clock tree stage
connects). kiln_mip's early views are written from its placement in CI
(EARLY_VIEW_SOURCE=place), with ideal clocks and the plan's 150 ps of
insertion. The abstract is the same as from its clock tree, and the
clock-to-output arcs lie within about 20 ps at SS. CI judges no slack.
The floorplan check reads the top's utilization before the repair's
buffers (54.8% in run r36). In a build folder of the full flow, make ci
rewrites kiln_mip's early views from its placement, so the next full
make runs the top's stages again from its floorplan.

In a fresh clone of commit c1b8657 `make ci` passed from an empty build
folder in 43 min 20 s, held to 4 of the machine's 15 cores (taskset)
beside a full build of both levels that ran at higher priority (run
r36). The top was placed after 17 min 35 s, and the function checks,
with the least share of those cores, set the rest. Before, CI took 56 to
80 minutes, much of it in the top's timing-driven global placement (30
of the placement stage's 37.5 minutes in the full build of commit
d321171). On the 15 cores that CI has to itself, the stage times taken
with the cores that each stage asks for give about 17 minutes, set by
the flow (an estimate). The project's CI then ran `make ci` on commit
df10ed7 in 1,016 s (16 min 56 s), measured by CI, and failed at the
top's floorplan check: scan chain 16 (reg_clk) ended on the first stage
of a synchronizer, because placement found second stages by the name
stage2 while synthesis names them after their outputs (rst_n_out, q).
Commit 1276fcc finds them by connection. `.ci/run` then passed on a
fresh clone of commit 471af9b in 1,020 s (17 min) on this machine, at
low priority beside the first stages of run r38, and on a fresh clone
of commit 7554c09 in 1,187 s (19 min 47 s), held to four cores
(taskset) with an empty HOME beside the first stages of run r39. On a
fresh clone of commit bc0ec05, with the machine's 15 cores to itself and
an empty HOME, `.ci/run` passed in 427 s (7 min 7 s). On a fresh clone of
commit 0e8ed6d, with the matrix slots, it passed in 1,333 s (22 min
13 s), held to four cores (taskset) with an empty HOME beside run r45's
detailed routing. The project's CI ran on commit 2a30064 and passed in
623 s (10 min 23 s), measured by CI. On a fresh clone of commit
abb535b, after the release run, with the machine's 15 cores to itself
and an empty HOME, `.ci/run` passed in 452 s (7 min 32 s). CI no longer
runs kiln_mip's clock tree or the repair half of the top's placement,
which only the full build tries. On fresh clones of commits cda081e and
0859f50, with the synthesis buffers removed at the floorplan, `.ci/run`
passed in 647 s and 600 s beside the layout runs of run r48, after
failing at the top's floorplan check on commit 80a2dc4. On a fresh clone
of commit 1ef0321, the landing of run r49, it passed in 613 s, and on
one of commit 25e30b6, the landing of run r50, in 581 s, with an empty
HOME.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on
each and then the project's own checks: scan shift through every chain
(scripts/scan_shift.py), the four-state reset check (scripts/reset_xcheck.py),
the four-state run with kiln_mip's outputs unknown (scripts/xprop_check.py),
VDD_MIP off and on again with a weight reload, on the RTL and on both
netlists (scripts/power_cycle.py), the clamp and UPF check
(scripts/check_clamps.sh), flat timing across both levels
(scripts/flat_timing.tcl), skew and insertion over both levels
(scripts/clock_skew.tcl) and the SLVT share and utilization
(scripts/cell_share.tcl). Each was seen to fail on a damaged input. It takes
about three hours (2 h 50 min in run r46, with -j2). Runs r47 to r50
ran its steps one at a time (the top's stages, GDS, the sign-off command at each
level with --record and `make own-checks` or `make final-checks`), on the same rules. kiln_mip is judged
before the top, whose levels check reads kiln_mip's result.
`make signoff SIGNOFF_FLAGS=--record` writes the run's figures to
runs/signoff.csv, as the release run did. `make final-checks` runs the same checks on final files kept
elsewhere (CHECK_TOP and CHECK_MIP name the two final folders, CHECK_WORK
the folder for their work files). `make handoff` builds the hand-off
views of both levels into build/handoff/, and `make handoff-check` reads
each back with the tool that consumes it (integration notes, sections 12
and 13); `SESSIONS=N` runs their sessions N at a time. Stages rerun when
the content of their inputs changes.

Tools needed, all used where they are installed: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang,
Verilator, Icarus Verilog, OpenSTA and KLayout.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| sim/ | Simulation models of the two SRAM macros whose kit model is empty |
| tb/ | Reference model, self-checking testbench, gate-level benches |
| constraints/ | SDC by level and mode |
| upf/ | Power intent of the top and of kiln_mip |
| flow/ | Synthesis settings and the Tcl stages after synthesis |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configurations, the specification's limits and open items |
| doc/ | Specification, interface, plan, microarchitecture, review, integration notes |
| runs/ | Run table, run records and layout pictures |

## Flow notes

The ECO stage (flow/scripts/eco.tcl) swaps cells on near-failing paths,
and drivers of pins over 300 ps, to their SLVT twins, and a cell on a
hold path under 2 ps at FF or at SS to its RVT twin, none of which needs new
routing (runs r16, r38, r45 to r50). On the top it times with kiln_mip's
final views, as sign-off does (run r50). Repairs with new routing on a
routed database (eco.tcl with ECO_REROUTE=1, and the slew stage,
flow/scripts/slew.tcl) give new guides only to the nets that they
change and route them in a session of their own
(flow/scripts/eco_route.tcl), which keeps every other wire and stops on
any violation that the router leaves. On kiln_mip, ECO_REROUTE=1 routed
145 changed nets to 0 violations in five passes and 20 minutes (run
r26). The top's ECO stage runs with ECO_REROUTE=1 (ECO_REROUTE_kiln_rmd
in the Makefile), but repairs with new routing only where the swaps
leave setup under 0 at SS, hold under 2 ps at FF or SS, or a pin over
the slew limit. In runs r49 and r50 they left none, so it did not route again.
Its one run with new routing on the top, from run r48's routed
database (commit 2a9bd05), changed 625 cells and 1,245 nets, hit
DRT-1231 on two nets in its first routing session and was still
routing in its second (541 violations after three passes) when it was
stopped. The slew stage has not
run on the top. The units' internal invariants (queue bounds,
cost alignment) were checked by RTL assertions until the freeze and are
now checked only through the ports.

The top's detailed routing needs about 41 GB at its peak (run r12), and
47.8 GB in its second pass (run r18); on a machine of 47 GB, run it with
nothing large beside it, and with swap. Each of its passes takes about an
hour, so the route stage can stop after a given pass (ROUTE_END_ITER, the
router's -droute_end_iter) and write its database as it stands, and start
again from that database (ROUTE_RESUME=1). A start from run r20's
pass-0 database stopped after 7 minutes with DRT-1231 (pins without an
access point beside the existing wires, run r21), so ROUTE_RESUME does
not serve as written; routed to the end from global routing, the top
took 3 h 6 min at 14 threads and 46.7 GB at its peak (run r21), and
1 h 25 min on the faster machine of run r22. flow/scripts/drc_summary.py counts a router
report by type, layer and square of the die. Do not edit a script that
a running stage reads: OpenROAD reads on from the changed file (run r18).

## RTL freeze

The RTL is frozen at commit 700926d. Its measured synthesis area is
20,428 um2 for the top (103,749 cells, of which 6,340 um2 are its six SRAM
macros) and 6,469 um2 for kiln_mip (12,508 cells, of which 4,668 um2 are its
three weight macros). The outline that 54% utilization gives at 2:1, with
kiln_mip counted as a macro of its own outline, is 340.74 x 170.37 um, and
the floorplan stands on it (implementation plan, section 2). The top's
layout of run r09 was made from the netlist of the RTL before the freeze,
which differs only in fifteen immediate assertions that have since been
taken out (they fired in gate simulation from a random start before reset
had acted, and the bench may not reach inside the design to bind them).
After the freeze, the RTL changed only to meet the specified rate of 32
cycles per mode for every 16x16 mode list (runs r35 and r44), with the
failing rate goals as the reason, and to mend the register port's
handling of a core reset and the command queue's hold on the next
tile's beats (run r47), with the failing tests as the reason.
