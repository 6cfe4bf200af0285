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
# Port budgets, from the edge at the clock pin
# ----------------------------------------------------------------

# Every input comes from a top register next to the partition edge.
# It launches at the top's insertion, 150 ps after this pin, plus 80 ps
# of skew, 60 ps clock to output and 110 ps of wire and buffers.
set input_budget 400

# The top keeps 450 ps for the clamp, the operand mux and its setup, so
# every output is valid 550 ps after this pin.
set output_budget 450

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  -max $input_budget  -clock clk $inputs
set_input_delay  -min 0              -clock clk $inputs
set_output_delay -max $output_budget -clock clk $outputs
set_output_delay -min 0              -clock clk $outputs
