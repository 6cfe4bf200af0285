# ----------------------------------------------------------------
# slew.tcl  Slew and capacitance repair on the routed database
# ----------------------------------------------------------------

# The top's first full sign-off run failed the slew limit of 0.32 ns at
# 46 to 55 pins a corner, worst 0.3497 ns at SS, in u_satd/u_source (run
# r21), on a database whose global-routing repair had kept 15% of slew
# in hand by its own estimate. This stage reads the routed parasitics
# of the ECO's database, lets repair_design buffer and size the nets
# that miss, places only the new and resized cells, and gives new
# guides only to the nets that those touch, which eco_route.tcl routes.

set design $::env(DESIGN)
read_db build/$design/eco.odb
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set block [ord::get_db_block]
file mkdir $build/reports

set ::clock_tree_built 1
read_sdc $sdc_file

proc electrical_violators {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    puts -nonewline $text
    return [regexp -all -line {\(VIOLATED\)} $text]
}

eco_parasitics $build/eco.odb $build/reports/slew_before.spef
set violators [electrical_violators $build/reports/slew_before.txt]
report_worst_slack -max
report_worst_slack -min
puts "slew: $violators slew or capacitance violations on the routed parasitics"

if {$violators == 0} {
    write_db $build/slew.odb
    exit
}

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------

set before [eco_snapshot]

# New nets are timed by estimate until routed. The global-routing
# estimate of run r21 undershot the routed slew by more than 15% on these
# nets, so the repair keeps 25% in hand.
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 25

# A new buffer can cut a hold path short. Hold repair runs with the scan
# enable free, as in the stages before, but to 0 ps only: the routed
# database already stands under the 10 ps that the earlier stages keep
# (+2.43 ps, run r21), and a larger margin would touch many nets that
# the slew repair left alone.
set ::env(SCAN_ENABLE_FREE) 1
read_sdc $sdc_file
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin 0 -setup_margin $setup_margin -skip_last_gasp
set_dont_use [get_lib_cells HB*]
unset ::env(SCAN_ENABLE_FREE)
read_sdc $sdc_file

set locked [eco_lock_unchanged $before]
detailed_placement
eco_unlock_cells $locked
check_placement -verbose

eco_changed_nets $before
global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/slew_congestion.rpt
write_db $build/slew_unrouted.odb
