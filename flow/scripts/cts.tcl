# ----------------------------------------------------------------
# cts.tcl  Clock tree, macro clocks and post-tree repair
# ----------------------------------------------------------------

set design $::env(DESIGN)
read_db build/$design/place.odb
source [file join [file dirname [info script]] settings.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build/reports

read_sdc $sdc_file
estimate_parasitics -placement

# ----------------------------------------------------------------
# Tree
# ----------------------------------------------------------------

# kiln_mip keeps the stock builder with its branches balanced after it.
# The top's tree is laid out by its own script, level by level.
source [file join [file dirname [info script]] tree_$design.tcl]

# ----------------------------------------------------------------
# Repair with the tree
# ----------------------------------------------------------------

# Port budgets count from the mean arrival at the registers once the
# tree exists, so the constraints are read again with clocks propagated.
set ::clock_tree_built 1
read_sdc $sdc_file
detailed_placement
estimate_parasitics -placement

# A pin swap on a clamp would move the dont-touch net out of kiln_mip
# (ODB-0372 on u_scan_clamp/bit_clamp[1].and_gate/A, run r27), so none
# is tried.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_pin_swap

# Hold is repaired with the scan enable free, so that shift paths are
# repaired too, and with the HB delay cells allowed.
set ::env(SCAN_ENABLE_FREE) 1
read_sdc $sdc_file
estimate_parasitics -placement
unset_dont_use [get_lib_cells HB*]
set_macro_hold_margin
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
clear_macro_hold_margin
set_dont_use [get_lib_cells HB*]
unset ::env(SCAN_ENABLE_FREE)
read_sdc $sdc_file

detailed_placement -max_displacement {1200 150}
check_placement -verbose

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew -setup > $build/reports/cts_skew.txt
report_checks -path_delay max -scenes SS -group_path_count 20 -format end \
    > $build/reports/cts_setup_ends.txt
report_checks -path_delay max -scenes SS -fields {fanout cap slew} -digits 1 \
    > $build/reports/cts_setup.txt
report_checks -path_delay min -scenes FF -fields {fanout cap slew} -digits 1 \
    > $build/reports/cts_hold.txt
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/cts.odb
