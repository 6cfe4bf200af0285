# ----------------------------------------------------------------
# eco_route.tcl  Detailed routing of a repair on a routed database
# ----------------------------------------------------------------

# ECO_STAGE names the stage (eco or slew) whose own session wrote
# ${stage}_unrouted.odb, in which only the changed nets have lost their
# wires and got new guides. The router keeps every other wire.

set design $::env(DESIGN)
set stage  $::env(ECO_STAGE)
read_db build/$design/${stage}_unrouted.odb
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set block [ord::get_db_block]
set drc_report $build/reports/${stage}_drc.rpt

# The router can stop with DRT-1231 on a pin of an untouched net that
# has no access point beside the wires that stand (runs r21 and r26).
# Such a net is listed in ${stage}_access_nets.txt, and the next session
# clears its wires before routing. A second detailed_route in the
# session that stopped does not read the database again: it goes on
# from the stopped pass and its markers (784 violations after its first
# pass in run r26, against 442 in a new session).
set access_file $build/${stage}_access_nets.txt
if {[file exists $access_file]} {
    set channel [open $access_file]
    set access_nets [split [string trim [read $channel]] \n]
    close $channel
    foreach name $access_nets {
        eco_destroy_wire [$block findNet $name]
    }
    puts "eco: wires cleared on [llength $access_nets] nets with pins that had no access point"
}

# Routing, stopped on any violation left
proc route_stage_nets {drc_report access_file} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -or_seed 1 -verbose 1} message]
    set output [utl::teeStringEnd]

    if {$failed} {
        set nets [dict create]
        set block [ord::get_db_block]
        foreach line [split "$output\n$message" \n] {
            if {![regexp {DRT-1231} $line]} {
                continue
            }
            foreach token [regexp -all -inline {[^\s,;()]+/[^\s,;()/]+} $line] {
                set slash [string last / $token]
                set inst [$block findInst [string range $token 0 [expr {$slash - 1}]]]
                if {$inst eq "NULL"} {
                    continue
                }
                set iterm [$inst findITerm [string range $token [expr {$slash + 1}] end]]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    dict set nets [[$iterm getNet] getName] 1
                }
            }
        }
        if {[dict size $nets] == 0} {
            error "eco: detailed routing failed: $message"
        }
        set channel [open $access_file a]
        puts $channel [join [dict keys $nets] \n]
        close $channel
        puts "eco: DRT-1231 on [join [dict keys $nets] {, }]; routing starts again in a new session"
        exit 3
    }

    set counts [regexp -all -inline {Number of violations = (\d+)} $output]
    if {[llength $counts] == 0} {
        error "eco: detailed routing printed no violation count"
    }
    set remaining [lindex $counts end]
    if {$remaining > 0} {
        error "eco: detailed routing ended with $remaining violations ($drc_report)"
    }
}

# ----------------------------------------------------------------
# Routing and antennas
# ----------------------------------------------------------------

route_stage_nets $drc_report $access_file

for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas -ratio_margin 30
    route_stage_nets $drc_report $access_file
}
check_antennas -report_file $build/reports/${stage}_antennas.txt

write_db $build/$stage.odb

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
eco_parasitics $build/$stage.odb $build/reports/${stage}_after.spef

report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build/reports/${stage}_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build/reports/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -violators > $build/reports/${stage}_electrical.txt
