# ----------------------------------------------------------------
# kiln_rmd.tcl  Top constraints common to every mode
# ----------------------------------------------------------------

# The mode file sets clk_period, core_input, core_output,
# register_input and register_output (ps) before it sources this file.

# ----------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------

set reg_clk_period 10000

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold  300 [get_clocks reg_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Until the top's tree exists, kiln_mip's clock pin takes the early tap
# that the plan gives it, so that the partition's own insertion (its
# 150 ps budget) ends level with the top's ideal leaves.
set mip_insertion 150
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set_clock_latency [expr {-$mip_insertion}] [get_pins u_mip/clk]
}

# ----------------------------------------------------------------
# Surrounding logic
# ----------------------------------------------------------------

# The flow sets TIMING_VIEWS while it writes the Liberty views for the
# encoder, because write_timing_model would count the clock port's
# driver into every arc.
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

# The SRAM macros have a typical view only, so they carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once
# the tree is built, and from the clock edge before.
source /opt/signoff/sdc.tcl

# The flat session of both levels links kiln_mip's netlist, whose
# registers would move the mean. It names the registers that the top's
# own session chose (reference_pin, a clock and pin list).
if {[info exists ::reference_pin]} {
    set core_clock     [list -clock clk     -reference_pin [get_pins [dict get $::reference_pin clk]]]
    set register_clock [list -clock reg_clk -reference_pin [get_pins [dict get $::reference_pin reg_clk]]]
} else {
    set core_clock     [at_mean_arrival clk]
    set register_clock [at_mean_arrival reg_clk]
}

# Hold repair (SCAN_ENABLE_FREE) sees the inputs 20 ps early. The
# reference register of the port budgets moves with the tree and with
# the registers a session counts, by 19 ps between the top alone and
# both levels flat in run r22, so the input paths keep that margin.
set input_min 0
if {[info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE)} {
    set input_min -20
}

# Scan chains 0 to 15 run on clk, chain 16 on reg_clk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}

# Sample stream, candidate stream and scan on clk
set core_inputs  [get_ports [concat {src_valid src_type* src_data* cand_ready scan_en} $core_scan_in]]
set core_outputs [get_ports [concat {src_ready cand_valid cand_data*} $core_scan_out]]

set_input_delay  -max $core_input  {*}$core_clock $core_inputs
set_input_delay  -min $input_min   {*}$core_clock $core_inputs
set_output_delay -max $core_output {*}$core_clock $core_outputs
set_output_delay -min 0            {*}$core_clock $core_outputs

# Register port and its scan chain on reg_clk
set register_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata* scan_in[16]}]
set register_outputs [get_ports {reg_ack reg_rdata* scan_out[16]}]

set_input_delay  -max $register_input  {*}$register_clock $register_inputs
set_input_delay  -min $input_min       {*}$register_clock $register_inputs
set_output_delay -max $register_output {*}$register_clock $register_outputs
set_output_delay -min 0                {*}$register_clock $register_outputs

# ----------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------

# The resets and the isolation control are asynchronous to both clocks.
# Each enters a two-flop synchronizer, and the raw isolation control also
# feeds the clamps, whose outputs are used only while it has stayed
# released, so a 1 ns bound on the spread replaces setup and hold.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n pwr_mip_iso_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n pwr_mip_iso_n}]

# ----------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------

# The clocks are asynchronous. Every crossing passes a two-flop
# synchronizer or carries data held by the request and acknowledge
# handshake, so a 1 ns bound on the skew between bits replaces setup
# and hold.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]     -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]     -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
