# ----------------------------------------------------------------
# kiln_rmd.toml  Sign-off configuration, top level
# ----------------------------------------------------------------

include  = ["signoff/kiln_rmd.limits.toml", "signoff/kiln_rmd_bumps.toml"]
design   = "design.json"
patience = 4

[vars]
mip_views = "views"

[files]
synth = "build/kiln_rmd/synth/kiln_rmd.v"
odb   = "build/kiln_rmd/final/kiln_rmd.odb"
gds   = "build/kiln_rmd/final/kiln_rmd.gds"

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kiln_rmd_func.sdc"]

[[mode]]
name = "func_mip_off"
sdc  = ["constraints/kiln_rmd_func_mip_off.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kiln_rmd_shift.sdc"]

# Scan ports in the functional modes, where scan_en holds them idle.
# Chains 0 to 15 take the stream budgets and chain 16 the register
# port's.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func", "func_mip_off"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.5]

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# Inside kiln_mip, which is simulated as its RTL here
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# Sign-off takes kiln_mip's final views. CI's early run of the placed
# top takes the early views that the top was placed with
# (-D mip_views=views_early).
[[macro]]
name = "kiln_mip"
lef  = "build/kiln_mip/$mip_views/kiln_mip.lef"
gds  = "build/kiln_mip/final/kiln_mip.gds"
lib  = { SS = "build/kiln_mip/$mip_views/kiln_mip_SS.lib", TT = "build/kiln_mip/$mip_views/kiln_mip_TT.lib", FF = "build/kiln_mip/$mip_views/kiln_mip_FF.lib" }

# ----------------------------------------------------------------
# Further bench runs
# ----------------------------------------------------------------

# design.json holds the twelve runs that the bench check takes, the most
# it allows. The runs below use the same bench and are run by the
# coverage and mutants checks, not by the bench check, and their figures
# reach no goal. The one-mode phase sweep (test=one_mode_phase) therefore
# runs inside the matrix_order run.
[[extra_bench]]
top       = "kiln_rmd_tb"
files     = ["tb/kiln_model.sv", "tb/kiln_rmd_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=release_late_pick +seed=13",
             "+test=left_fixed +seed=14",
             "+test=tile_release_tail +seed=15",
             "+test=place_order +seed=16"]

# ----------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "func_mip_off"]
reason = "Core reset pin, two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
modes  = ["func", "func_mip_off"]
reason = "Register port reset pin, two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_mip_iso_n"]
to     = ["u_iso_sync.stage1"]
modes  = ["func"]
reason = "Isolation control from the power controller, synchronized on clk for kiln_mip's reset and the scheduler"

# The raw isolation control also drives every kiln_mip output clamp.
# A matrix result is kept only if the synchronized control stayed
# released from the start of its boundary load to five cycles after its
# last sample, so a capture made while the control changes is dropped.
# The pin must stay low for at least 3 ns each time it falls.
[[crossing]]
scheme = "other"
from   = ["pwr_mip_iso_n"]
modes  = ["func"]
reason = "Clamp enable; results captured around an isolation change are dropped by the keep decision"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request"]
modes  = ["func", "func_mip_off"]
reason = "Register request, reg_clk to clk"

# done and the reset mark pass one synchronizer and are used together.
# The core clears done in the cycle that sets the mark, and the port takes
# done only while the mark reads clear. A done seen before the mark is a
# completion from before the reset, shown at one of the first two edges,
# or hidden at once by the mark and repeated. After the reset done rises
# only once the mark has cleared.
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.done"]
modes  = ["func", "func_mip_off"]
reason = "Register acknowledge, clk to reg_clk; taken only while the reset mark, on the same synchronizer, reads clear"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.reset_mark"]
modes  = ["func", "func_mip_off"]
reason = "Core reset mark, clk to reg_clk; set by the core reset and held until echoed, so a reset of any length reaches the port"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.reset_echo"]
modes  = ["func", "func_mip_off"]
reason = "Echo of the reset mark, reg_clk to clk; the mark clears and the next access runs only after it, when the port's request is settled"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.wb_full"]
modes  = ["func", "func_mip_off"]
reason = "Write buffer full flag, clk to reg_clk; a weight write starts only while it is clear"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.request_we", "u_regs.request_addr", "u_regs.request_wdata"]
modes  = ["func", "func_mip_off"]
reason = "Request fields, held by the reg_clk side while the request is high and taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_data"]
modes  = ["func", "func_mip_off"]
reason = "Read data, held by the clk side until the request falls and taken after the synchronized acknowledge"

# The crossing check searches the functional modes only; shift mode,
# which only shifts the chains, is not searched, so it has no entry here.
# The scan shift simulation (scripts/scan_shift.py) shifts every chain.

# ----------------------------------------------------------------
# Structure
# ----------------------------------------------------------------

# Synthesis optimizes constants across module boundaries, so the output
# register drops the record's reserved bits and ties them low.
[[allow]]
what   = "constant_output"
names  = ["cand_data[19]", "cand_data[58]", "cand_data[59]", "cand_data[60]",
          "cand_data[61]", "cand_data[62]", "cand_data[63]"]
reason = "Reserved bits of the candidate record, which always read 0"

# ----------------------------------------------------------------
# Logic inserted after synthesis
# ----------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped in and stitched by location after placement; the RTL ties scan_out low"

# Synthesis removes two registers of the reference generator that the
# RTL keeps, so the rtl check finds them without a partner (run r39).
# odd_group[0] is loaded with top_first | 1 and steps by 2, so it holds
# 1 from its first load, which comes before any read. dc_sum[16] feeds
# only its own sum and dc_result, which keeps ten bits after a shift of
# three to six, so the bit lands at bit 10 or above and is cut (and at
# most 64 samples of 1,023 sum to 65,472, below 2^16, so it stays 0).
[[retimed]]
registers = ["u_refgen.odd_group[0]", "u_refgen.dc_sum[16]"]
reason    = "Synthesis removes odd_group[0], 1 from its first load on, and dc_sum[16], which no output reads"

# ----------------------------------------------------------------
# Power and IR drop
# ----------------------------------------------------------------

# The all-matrix 4x4 phase of the workload run is the peak.
[power]
workload = "test=workload,seed=1"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# Bumps sit on a 40 um array, rows at y = 6 + 40 j and columns at
# x = 11 + 40 k, power where j + k is even and ground where it is odd.
# Those over kiln_mip carry VDD_MIP. Under each column the power strap on
# M9 runs at x - 4 and the ground strap at x + 4. The feed points follow
# the outline, so they stand in a file of their own.

# ----------------------------------------------------------------
# Goals
# ----------------------------------------------------------------

# The specification's rate holds for any mix of modes, so it is also
# judged on blocks of one angular and one matrix mode.
[[goal]]
figure = "bench_cycles_per_mode_pairs"
max    = 32.0

# Blocks of one to eight modes, in nine kinds of list with and without
# planar, DC and matrix modes. The figure is that of the slowest list.
[[goal]]
figure = "bench_cycles_per_mode_lists"
max    = 32.0

# Blocks of one angular and one matrix mode on the top row, on the bottom
# row, and clear of the tile edges
[[goal]]
figure = "bench_cycles_per_mode_pairs_top"
max    = 32.0

[[goal]]
figure = "bench_cycles_per_mode_pairs_bottom"
max    = 32.0

[[goal]]
figure = "bench_cycles_per_mode_pairs_inner"
max    = 32.0

# One-mode blocks inside the tile, on the top row, on the left edge and
# in the corner, with horizontal, transposed matrix and mixed modes,
# each stream with cand_ready stalls of 0 to 16 cycles that move
# acceptance against the source reads. The figure is that of the
# slowest segment.
[[goal]]
figure = "bench_cycles_per_mode_one_phase"
max    = 32.0

# Short lists: the slowest one-mode 16x16 list in each block row, and the
# bench's streams inside the tile of 8x8 blocks of two modes and 4x4
# blocks of two, four and six, held to the rates measured for such
# streams in run r44, below the specification's upper ends
[[goal]]
figure = "bench_cycles_per_mode_one_top"
max    = 32.0

[[goal]]
figure = "bench_cycles_per_mode_one_bottom"
max    = 32.0

[[goal]]
figure = "bench_cycles_per_mode_one_inner"
max    = 32.0

[[goal]]
figure = "bench_cycles_per_mode_8x8_two"
max    = 13.7

[[goal]]
figure = "bench_cycles_per_mode_4x4_two"
max    = 10.5

[[goal]]
figure = "bench_cycles_per_mode_4x4_four"
max    = 5.3

[[goal]]
figure = "bench_cycles_per_mode_4x4_six"
max    = 3.6
