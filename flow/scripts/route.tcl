# ----------------------------------------------------------------
# route.tcl  Detailed routing
# ----------------------------------------------------------------

set design $::env(DESIGN)
read_db build/$design/grt.odb
source [file join [file dirname [info script]] settings.tcl]

file mkdir $build/reports

# The layers come from set_routing_layers in the settings.
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 5 \
    -or_seed 1 -verbose 1

# Diodes, then another routing pass, while antennas remain
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas -ratio_margin 30
    detailed_route -output_drc $build/reports/route_drc.rpt -or_seed 1 -verbose 1
}
check_antennas -report_file $build/reports/route_antennas.txt

write_db $build/route.odb
