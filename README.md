# kiln-rmd

kiln-rmd is a VVC luma intra mode estimation array for ASAP7 at 1.0 GHz. For
square blocks of 4x4 to 32x32 samples inside 64x64 source tiles it predicts
every requested mode (planar, DC, angular 2 to 66 and the matrix modes) on 32
shared signed 8x11 multipliers, measures the SATD of the residual, adds a
mode-bit estimate and returns the three cheapest modes of each block. The
matrix-intra section is the hardened partition kiln_mip on the switchable
supply VDD_MIP. The specification, the interface description, the plan
and the design review are in doc/.

![kiln_rmd after placement (run r06)](runs/kiln_rmd_place_r06.png)

The design is **not signed off**. Both levels are synthesized at full size
and placed on the designed floorplan; clock tree, routing and the full
sign-off run are still to come.

## Targets and results

Each figure names the run (the run table in runs/) and the commit that made it.
Setup slack is at SS with 5% OCV, 10% on the typical-only SRAM views,
30 ps uncertainty and ideal clocks, so it is an estimate until the clock
tree is built.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS, placed | slack >= 0 (milestone: >= -50 ps) | top +13.1 ps, kiln_mip +47.6 ps | r06 b72998e; r02 20d1e2d |
| Core clock, setup at SS, kiln_mip after its own tree | slack >= 0 | -272.0 ps (weight outputs), open | r06 b72998e |
| Throughput, 16x16 sustained | 32 cycles per mode | 32.0 | bench workload, b72998e |
| Throughput, matrix modes without DC | 32 cycles per mode | 32.0 (3 angular + 4 matrix a block) | bench matrix_order, b72998e |
| Throughput, one angular and one matrix mode a block | 32 cycles per mode | **43.5, open** | bench matrix_order, b72998e |
| Peak phase (all-matrix 4x4) | array and SATD busy every cycle | 2.0 cycles per mode | bench workload, b72998e |
| 4x4 and 8x8 modes | 2 and 8 cycles | 2.0 and 8.0 | bench sizes, b72998e |
| Cells at synthesis | about 44,000 top, 6,000 kiln_mip | 103,555 top, 12,508 kiln_mip | r06 b72998e; r01 20d1e2d |
| Size bar (logic cells, buffers aside) | 132,000 top, 18,000 kiln_mip | 95,826 top, 11,691 kiln_mip | r06; r01 |
| SLVT share | at most 35% | 22.7% top, 19.8% kiln_mip (synthesis) | r06; r01 |
| Utilization at placement | 54% | 54% (outline 340.7 x 170.4 um) | r06 |
| Clock skew, insertion | 80 ps, 350 ps | kiln_mip alone: 218 ps skew, 365 ps insertion, open | r06 |
| Hold at SS and FF | slack >= 0 | not measured | |
| Static IR drop | 3% per rail at 1.25 x peak | not measured | |
| Constraints, modes func, func_mip_off, shift | sdc, constrained, exceptions clean | early check passes on both placed levels | CI, b72998e |

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,mutants` at both levels, the
flow through placement of both levels, `signoff run --early` on each placed
database and the floorplan check (scripts/check_floorplan.tcl). It took
about 50 minutes in a fresh clone (commit b72998e), far above the 20
minutes aimed at, mostly in synthesis and timing-driven placement of the
top. The floorplan check was seen to fail on a damaged copy of kiln_mip's placed
database (one macro turned to MX and one scan input opened gave six misses).
`make` alone rebuilds every database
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
