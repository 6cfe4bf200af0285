# ----------------------------------------------------------------
# route.tcl  Detailed routing
# ----------------------------------------------------------------

# The top's passes take one to one and a half hours each on the
# machines of runs r17 and r18, and a run that is stopped keeps nothing.
# So a run can end early and write route.odb as it stands, with its
# violations: ROUTE_END_ITER is the router's -droute_end_iter, and at 1
# it ran two passes, numbers 0 and 1 (run r18). A later run can start
# from that database (ROUTE_RESUME=1); whether the router then keeps the
# existing wires, and how long it takes, has not been seen yet. Without
# either, the stage routes the global-route database to the end.
set design $::env(DESIGN)
set resume [expr {[info exists ::env(ROUTE_RESUME)] && $::env(ROUTE_RESUME)}]
if {$resume} {
    read_db build/$design/route.odb
} else {
    read_db build/$design/grt.odb
}
source [file join [file dirname [info script]] settings.tcl]

file mkdir $build/reports

set route_args [list -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 5 \
    -or_seed 1 -verbose 1]
set partial [expr {[info exists ::env(ROUTE_END_ITER)] && $::env(ROUTE_END_ITER) ne ""}]
if {$partial} {
    lappend route_args -droute_end_iter $::env(ROUTE_END_ITER)
}

# The layers come from set_routing_layers in the settings.
detailed_route {*}$route_args

# Diodes, then another routing pass, while antennas remain; a run that
# stops early leaves them to the run that finishes.
if {!$partial} {
    for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
        repair_antennas -ratio_margin 30
        detailed_route -output_drc $build/reports/route_drc.rpt -or_seed 1 -verbose 1
    }
}
check_antennas -report_file $build/reports/route_antennas.txt

write_db $build/route.odb
