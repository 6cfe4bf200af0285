# ----------------------------------------------------------------
# kiln_rmd.limits.toml  Specification limits, top level
# ----------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 88000

# 3% at 1.25 times peak power is 2.4% at the peak workload, shared
# as 2.0% here and 0.4% in kiln_mip because the drops add.
[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_128x64 = 1.5 }

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["func", "func_mip_off"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Register clock
# One uncertainty figure is specified, so it holds for setup and hold.
[[timing.clock]]
name           = "reg_clk"
modes          = ["func", "func_mip_off", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.300, 0.300]

# Sample and candidate streams
[[timing.port]]
name      = ["src_*", "cand_*"]
modes     = ["func", "func_mip_off"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.5]

# Register port
[[timing.port]]
name      = ["reg_*"]
modes     = ["func", "func_mip_off"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Tester during scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Surrounding encoder logic
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# One mode on a 16x16 block every 32 cycles
[[goal]]
figure = "bench_cycles_per_mode"
max    = 32.0

# Outline at RTL freeze: 54% utilization on a 2:1 rectangle,
# 340.74 x 170.37 um
[[goal]]
figure = "die_area_um2"
max    = 58052.0
