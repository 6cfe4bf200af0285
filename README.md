# kiln-rmd

kiln-rmd is a VVC luma intra mode estimation array for ASAP7 at 1.0 GHz. For
square blocks of 4x4 to 32x32 samples inside 64x64 source tiles it predicts
every requested mode (planar, DC, angular 2 to 66 and the matrix modes) on 32
shared signed 8x11 multipliers, measures the SATD of the residual, adds a
mode-bit estimate and returns the three cheapest modes of each block. The
matrix-intra section is the hardened partition kiln_mip on the switchable
supply VDD_MIP. The function is defined in doc/spec.rst, the ports and
registers in doc/interface.rst.

![kiln_rmd after placement (run r05)](runs/kiln_rmd_place_r05.png)

The design is **not signed off**. Both levels are synthesized at full size
and placed on the designed floorplan; clock tree, routing and the full
sign-off run are still to come.

## Targets and results

Each figure names the run (runs/index.rst) and the commit that made it.
Setup slack is at SS with 5% OCV, 10% on the typical-only SRAM views,
30 ps uncertainty and ideal clocks, so it is an estimate until the clock
tree is built.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, slack >= 0 | kiln_mip +47.6 ps placed; top see run r05 | r02 20d1e2d; r05 |
| Throughput, 16x16 sustained | 32 cycles per mode | 32.0 | bench workload, 171f88c |
| Throughput, matrix modes without DC | 32 cycles per mode | 32.0 (3 angular + 4 matrix a block) | bench matrix_order, 171f88c |
| Throughput, one angular and one matrix mode a block | 32 cycles per mode | **43.5, open** | bench matrix_order, 22fcd4b |
| Peak phase (all-matrix 4x4) | array and SATD busy every cycle | 2.0 cycles per mode | bench workload, 171f88c |
| 4x4 and 8x8 modes | 2 and 8 cycles | 2.0 and 8.0 | bench sizes, 171f88c |
| Cells at synthesis | about 44,000 top, 6,000 kiln_mip | 103,648 top, 12,508 kiln_mip | r04 00cffcc; r01 20d1e2d |
| Size bar (logic cells) | 132,000 top, 18,000 kiln_mip | 95,685 top, 11,691 kiln_mip | r04 00cffcc; r01 20d1e2d |
| SLVT share | at most 35% | 18.9% top, 19.8% kiln_mip (synthesis) | r04; r01 |
| Utilization at placement | 54% | see run r05 | r05 |
| Clock skew, insertion | 80 ps, 350 ps | not measured (no clock tree) | |
| Hold at SS and FF | slack >= 0 | not measured | |
| Static IR drop | 3% per rail at 1.25 x peak | not measured | |
| Modes func, func_mip_off, shift | constraints clean | early check passes on both levels | r05 |

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
flow through placement of both levels, `signoff run --early` on each placed
database and the floorplan check (scripts/check_floorplan.tcl). It takes
about 90 minutes on four threads, far above the 20 minutes aimed at, mostly
in timing-driven placement of the top. `make` alone rebuilds every database
through placement from committed files; stages rerun when the content of
their inputs changes.

Tools needed, all used where they are installed: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with read_slang,
Verilator and KLayout.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| sim/ | Simulation models of the two SRAM macros whose kit model is empty |
| tb/ | Reference model and self-checking testbench |
| constraints/ | SDC by level and mode |
| upf/ | Power intent of both domains |
| flow/ | Synthesis settings and the Tcl stages after synthesis |
| scripts/ | The project's own checks |
| signoff/ | Sign-off configurations, the specification's limits and open items |
| doc/ | Specification, interface, plan, microarchitecture, review, integration notes |
| runs/ | Run table, run records and layout pictures |

## Open items

The open sign-off items stand in signoff/pending. The main ones are the
rate of blocks with exactly two modes (43.5 cycles per mode, design review
R15), the clock tree and everything after it, and the cell count, which is
2.4 times the plan.
