# ----------------------------------------------------------------
# kiln_mip.toml  Sign-off configuration, matrix-intra partition
# ----------------------------------------------------------------

include = "signoff/kiln_mip.limits.toml"
design  = "designs/kiln_mip.json"

[files]
synth = "build/kiln_mip/synth/kiln_mip.v"
odb   = "build/kiln_mip/final/kiln_mip.odb"
gds   = "build/kiln_mip/final/kiln_mip.gds"

# ----------------------------------------------------------------
# Modes
# ----------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kiln_mip_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kiln_mip_shift.sdc"]

# ----------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------

# Counted from the mean arrival at the registers, which the top's early
# tap clocks level with its own. Every input comes from a top register,
# every output goes to a clamp in the top.
[[timing.port]]
name      = ["*"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# In the rest of the top, which the bench around kiln_mip simulates
[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

# ----------------------------------------------------------------
# Logic inserted after synthesis
# ----------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops are swapped in and stitched by location after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------
# Power
# ----------------------------------------------------------------

# Tested in place by the top's bench. The all-matrix 4x4 phase of its
# workload run is the peak, and the supply enters over the M7 pins.
[power]
workload = "test=workload,seed=1"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
