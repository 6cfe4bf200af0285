# kiln-rmd

kiln-rmd is a VVC luma intra mode estimation array for ASAP7 at 1.0 GHz. For
square blocks of 4x4 to 32x32 samples inside 64x64 source tiles it predicts
every requested mode (planar, DC, angular 2 to 66 and the matrix modes) on 32
shared signed 8x11 multipliers, measures the SATD of the residual, adds a
mode-bit estimate and returns the three cheapest modes of each block. The
matrix-intra section is the hardened partition kiln_mip on the switchable
supply VDD_MIP. The specification, the interface description, the plan
and the design review are in doc/.

<img src="runs/kiln_rmd_final_r46.png" width="400" alt="kiln_rmd after routing, release run r46">

Release 1.0 is commit 2be120e, tagged v1.0. Its release run r46 was one
`make signoff` from a clean checkout of that commit (record
runs/r46_release.rst), and it gave:

    SIGNOFF PASS kiln_mip: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS kiln_rmd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run's figures went to runs/signoff.csv (--record), which later
commits hold. Run again with the release bars (`signoff run --release`)
on the same files and that recorded runs/signoff.csv, kiln_mip gave
SIGNOFF PASS with 28 checks and the top SIGNOFF PASS with 30. The
commits after v1.0 change only documents, run records, runs/signoff.csv
and the own checks' rows of signoff/pending, so they build the same
layout. **Both
levels are signed off.** Of the project's own checks, scan shift,
the reset check, the four-state run with kiln_mip's outputs unknown,
the power cycle, the clamp check, flat timing and the SLVT share pass on
the same final files. Two own checks fail and stay on the pending list,
so make signoff ends with status 2 after both SIGNOFF PASS lines. Clock
insertion at SS is 392.1 ps against 350 (skew meets 80 ps), and the
placed utilization of the fixed outline is 57.10% against the project's
band of 53 to 55%.

## Targets and results

Each figure names the run (the run table in runs/) and the commit that
made it. r46 is the release run at commit 2be120e. Setup figures are at
SS with 5% OCV, 10% on the typical-only SRAM views and 30 ps
uncertainty, so every figure that involves an SRAM is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | slack >= 0 | top (sign-off): +17.3 ps in func and func_mip_off, +120.8 ps in shift; kiln_mip (sign-off): +13.2 ps | r46 2be120e |
| Hold at SS and FF | slack >= 0 | top (sign-off): +2.3 ps at FF, +5.6 ps at SS, in every mode; kiln_mip (sign-off): +7.8 ps at FF; flat timing over both levels: every session passes (hold +2.3 ps at FF) | r46 2be120e |
| Throughput, 16x16 sustained | 32 cycles per mode | 32.0 | bench workload, 700926d; sign-off bench r46 |
| Throughput, matrix modes without DC | 32 cycles per mode | 32.0 (3 angular + 4 matrix a block) | bench matrix_order, 700926d; sign-off bench r46 |
| Throughput, one angular and one matrix mode a block | 32 cycles per mode | 32.0 | bench matrix_order, 31136e7; sign-off bench r46 |
| Throughput, lists of one to eight modes a 16x16 block, nine kinds | 32 cycles per mode | 32.0 for every list | bench matrix_order, r35 da708ef; sign-off bench r46 |
| Throughput, one angular and one matrix mode a 16x16 block, by block row | 32 cycles per mode | 32.0 on the top row, the bottom row and inside | bench matrix_order, 45ea88e; sign-off bench r46 |
| Throughput, one mode a 16x16 block, by block row | 32 cycles per mode | 32.0 top, bottom and inside (slowest of angular, DC and matrix); streams mixing regular and matrix blocks at random, with stalls, 32.0 | bench matrix_order, r44 8147bb2; sign-off goals r46 2be120e |
| Throughput, 8x8 two modes, 4x4 two, four and six modes, inside | 12.1 to 13.7; 9.6 to 10.5, 4.7 to 5.3, 3.1 to 3.6 (specification, section 4.2, measured again in run r44) | 13.66; 10.03, 4.99, 3.47 | bench matrix_order, r44 8147bb2; sign-off goals r46 2be120e |
| Peak phase (all-matrix 4x4) | array and SATD busy every cycle | 2.0 cycles per mode | bench workload, 700926d; sign-off bench r46 |
| Cells at synthesis | about 44,000 top, 6,000 kiln_mip | 114,043 top, 12,446 kiln_mip; 127,053 placed at the top | r46 2be120e |
| SLVT share | at most 35% | 16.2% of logic cells over both final databases (16.0% of all) | r46 2be120e |
| Utilization at RTL freeze | 54% | 54.4% (outline 340.7 x 170.4 um) | r09 36b7f36 |
| Utilization of the fixed outline, rate changes included | 54% at freeze (53 to 55% placed, the project's band) | 56.4% at the floorplan; **57.10% placed, open**; 60.1% final | r44, r46 2be120e |
| Clock skew, insertion | 80 ps, 350 ps | over both levels (scripts/clock_skew.tcl): skew 78.2 ps at SS and 68.4 ps at FF; **insertion 392.1 ps at SS, open**, 291.0 ps at FF | r46 2be120e |
| Clock slew at TT | 60 ps | top 48.1 ps (0 of 22,019 pins over), kiln_mip 46.2 ps (sign-off's clocks check) | r46 2be120e |
| Static IR drop | 3% per rail at 1.25 x peak | at 1.25 x the peak window, both levels summed: VDD 1.64%, VSS 2.47%, VDD_MIP 1.14% (table below) | r46 2be120e |
| Coverage | 90% of lines and branches | 99.9% and 99.7% top, 100% and 97.5% kiln_mip | r46 2be120e |
| Mutants | caught by the bench | top 96.7%, control 90%; kiln_mip 93.3%, control 95%; survivors listed below | r46 2be120e |
| Routing, DRC, LVS, gate simulation | clean | both levels pass | r46 2be120e |
| Top routing | clean | 0 router violations, 38 min 58 s at 14 threads, 46.0 GB router peak | r46 2be120e |
| kiln_mip sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | r46 2be120e |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | r46 2be120e |
| Hand-off views | built and read back | every item passes; OpenSTA's read-back of the top equals sign-off's slacks | r46 2be120e |
| CI | about 20 minutes | 623 s (10 min 23 s), measured by the project's CI on commit 2a30064 | CI |

Static IR drop per rail, from sign-off's ir check on the window of the
workload's all-matrix 4x4 phase (each level's peak, at TT, with the
bumps as the top's sources and kiln_mip's M7 pins as its own), scaled
by 1.25 since drop is linear in current. The macros' power is the
configuration's 3 and 1.5 mW, the SRAM views are typical only and the
top counts kiln_mip at the 24.9 mW of its own run, so every figure is
an estimate.

| Rail | Top, at peak | kiln_mip, at peak | Sum at peak | Sum at 1.25 x peak | Limit | Run |
|---|---|---|---|---|---|---|
| VDD | 1.31% (9.18 mV) | n/a | 1.31% | 1.64% | 3% | r46 |
| VSS | 1.74% (12.2 mV) | 0.24% (1.65 mV) | 1.98% | 2.47% | 3% | r46 |
| VDD_MIP | 0.69% (4.86 mV) | 0.22% (1.52 mV) | 0.91% | 1.14% | 3% | r46 |

Surviving mutants of the sign-off runs r39, r45 and r46, the same in each: at the top, kiln_sorter's wait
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

Closed in release 1.0, on run r46's final files:

- SIGNOFF PASS at kiln_mip and at kiln_rmd, from one `make signoff` of a
  clean checkout.
- The top's clock pin slew, open in run r45 at 63.97 ps, is 48.1 ps. The
  tree stage now sizes each cell so that the clock pins it drives and
  the registers below it stay under 55 ps at SS on the placement
  estimate (plan, section 5, and record runs/r46_release.rst).
- The one-mode and mixed 16x16 rates of 32 cycles per mode, with the
  matrix slots and the deeper array queue (run r44).
- The power-domain checks on the final netlists (four-state run with
  kiln_mip's outputs unknown, clamp check, reset check, scan shift
  through every chain, and the power cycle with weight reload), flat
  timing across both levels, and the SLVT share.
- The hand-off views, built with `make handoff` and read back with
  `make handoff-check`.

Open, each in signoff/pending with its figure and cause:

- Clock insertion over both levels at SS: 392.1 ps against 350
  (scripts/clock_skew.tcl). Three designed changes of the tree were
  tried (runs r25, r31, r40). The routed trunk and distribution take
  more than their budget (plan, section 5).
- The placed top's utilization of the fixed outline: 57.10% against the
  project's band of 53 to 55%. The matrix slots and the deeper array
  queue raise it (56.4% at the floorplan, 60.1% final), above the
  specification's 54% at RTL freeze.

Known limits of the flow and the design, none of them a sign-off item:

- The cell count is 2.6 times the plan's estimate.
- The top's detailed routing peaks at 46 to 47 GB on a machine of
  47 GB, most of it fixed by the routed area, the largest single item
  being the power grid's M1 to M2 via arrays (run r29), so it runs with
  nothing large beside it and with swap.
- The smallest margin is the top's hold at FF, +2.3 ps, which rests on
  three RVT swaps of the ECO stage (record runs/r46_release.rst).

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
which only the full build tries.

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
about three hours (2 h 50 min in run r46, with -j2). kiln_mip is judged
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
hold path under 2 ps at FF to its RVT twin, none of which needs new
routing (runs r16, r38, r45, r46). Repairs with new routing on a
routed database (eco.tcl with ECO_REROUTE=1, and the slew stage,
flow/scripts/slew.tcl) give new guides only to the nets that they
change and route them in a session of their own
(flow/scripts/eco_route.tcl), which keeps every other wire and stops on
any violation that the router leaves. On kiln_mip, ECO_REROUTE=1 routed
145 changed nets to 0 violations in five passes and 20 minutes (run
r26). Neither rerouting stage is in the flow by default, and neither
has been run on the top. The units' internal invariants (queue bounds,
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
failing rate goals as the reason.
