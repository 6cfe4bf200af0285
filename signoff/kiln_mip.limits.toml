# ----------------------------------------------------------------
# kiln_mip.limits.toml  Specification limits, matrix-intra partition
# ----------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 12000

# This level's share of the 2.4% at the peak workload.
[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_64x256 = 3.0 }

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]
