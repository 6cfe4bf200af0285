# ----------------------------------------------------------------
# handoff.tcl  Resolved constraints and power netlist of a level
# ----------------------------------------------------------------

set design $::env(DESIGN)
read_db build/$design/final/$design.odb
source [file join [file dirname [info script]] settings.tcl]

set mode        $::env(HANDOFF_MODE)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

foreach corner $corners {
    read_spef -corner $corner build/$design/final/$design.spef
}

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------

# The committed constraints pick each port budget's reference register
# in the session that reads them. Written out, the budgets name that
# register, chosen here with the slow and fast corners loaded, so the
# file needs no script of the flow to be read.
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
write_sdc -no_timestamp -digits 4 $handoff_dir/${design}_$mode.sdc

foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "handoff: $mode port budgets of [string map {, " from "} $key]"
}
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------
# Power netlist
# ----------------------------------------------------------------

# Fillers hold no device and stay out. Taps and decaps stay in, since
# they join the supplies.
if {$mode eq "func"} {
    write_verilog -include_pwr_gnd -remove_cells {FILLER*} $handoff_dir/${design}_pg.v
}
