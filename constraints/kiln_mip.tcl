# ----------------------------------------------------------------
# kiln_mip.tcl  kiln_mip constraints common to every mode
# ----------------------------------------------------------------

# The mode file sets clk_period (ps) before it sources this file.

# ----------------------------------------------------------------
# Clock
# ----------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------
# Surrounding logic
# ----------------------------------------------------------------

# The flow sets TIMING_VIEWS while it writes the Liberty views, because
# write_timing_model would count the clock port's driver into every arc.
if {!([info exists ::env(TIMING_VIEWS)] && $::env(TIMING_VIEWS))} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The weight macros have a typical view only, so they carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# ----------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------

# The top drives this block's clock pin from an early tap, so that its
# registers and the top's are clocked together. Budgets therefore count
# from the mean arrival at this block's registers once the tree is
# built, and from the clock edge before.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# Every input comes from a top register next to the partition edge,
# 80 ps of skew, 60 ps clock to output and 260 ps of wire and buffers.
set input_budget 400

# The top keeps 450 ps for the clamp, the operand mux and its setup, so
# every output is valid 550 ps after the mean arrival.
set output_budget 450

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  -max $input_budget  {*}$core_clock $inputs
set_input_delay  -min 0              {*}$core_clock $inputs
set_output_delay -max $output_budget {*}$core_clock $outputs
set_output_delay -min 0              {*}$core_clock $outputs
