# ----------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ----------------------------------------------------------------

set design $::env(DESIGN)
read_db build/$design/route.odb
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] hold_chains.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set block [ord::get_db_block]
file mkdir $build/reports

# ----------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file

eco_parasitics $build/route.odb $build/reports/eco_before.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------
# Threshold-voltage swaps
# ----------------------------------------------------------------

# A cell on a failing setup path takes the SLVT twin of its master. The
# three flavors of a cell share one layout outline and pin geometry, so
# the routing stands as it is and the parasitics stay valid; only the
# GDS changes. A swap that leaves a hold path through the cell below
# the hold margin, where it was not already, is undone.
proc fastest_twin {master_name} {
    if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master_name -> base]} {
        return ""
    }
    set twin ${base}_ASAP7_75t_SL
    set db [ord::get_db]
    set from [$db findMaster $master_name]
    set to [$db findMaster $twin]
    if {$to eq "NULL" || [$to getWidth] != [$from getWidth] || [$to getHeight] != [$from getHeight]} {
        return ""
    }
    return $twin
}

proc output_hold_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set worst [expr {min($worst, [get_property $pin slack_min])}]
    }
    return $worst
}

# Cells are kept as objects, since their names hold brackets that a
# pattern would read.
proc swap_failing_paths {setup_margin hold_margin} {
    set swapped [dict create]
    for {set round 1} {$round <= 10} {incr round} {
        set paths [find_timing_paths -path_delay max -scenes SS -group_path_count 500 \
            -endpoint_path_count 1 -slack_max $setup_margin]
        # The paths go stale once a cell is replaced, so their cells are
        # listed first.
        set candidates [dict create]
        foreach path $paths {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] eq "output"} {
                    dict set candidates [get_cells -of_objects $pin] 1
                }
            }
        }
        set failing [llength $paths]
        set count 0
        foreach cell [dict keys $candidates] {
            if {[dict exists $swapped $cell]} {
                continue
            }
            set master [get_property $cell ref_name]
            set twin [fastest_twin $master]
            if {$twin eq ""} {
                continue
            }
            set hold_before [output_hold_slack $cell]
            replace_cell $cell [lindex [get_lib_cells */$twin] 0]
            dict set swapped $cell [list $master $hold_before]
            incr count
        }
        puts "eco: round $round, $failing failing ends, $count cells swapped"
        if {$count == 0} {
            break
        }
    }
    set undone 0
    dict for {cell entry} $swapped {
        lassign $entry master hold_before
        if {[output_hold_slack $cell] < min($hold_before, $hold_margin)} {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
            dict unset swapped $cell
            incr undone
        }
    }
    puts "eco: [dict size $swapped] cells swapped to SLVT, $undone swaps undone for hold"
    foreach cell [dict keys $swapped] {
        puts "eco: swapped [get_name $cell] [lindex [dict get $swapped $cell] 0]"
    }
    return [dict size $swapped]
}

# This session's timing of kiln_mip's routed database read +2.6 ps where
# sign-off read -7.5 ps on the same weight outputs (run r16), so paths
# within 15 ps of failing are taken as failing.
set eco_setup_margin 15.0
set_macro_hold_margin
swap_failing_paths $eco_setup_margin $hold_margin
clear_macro_hold_margin

# A driver of a net over the slew limit takes its SLVT twin too, which
# keeps the routing as it stands. In run r38 the top's INVx1
# u_refgen/_26407_ drove bd_data[46] over a long wire to one buffer at
# 352 ps at SS against the limit of 320 ps, the only pins over it at
# sign-off; this session's extraction read the same 352 ps, and the
# twin gives 247 ps. A swap that leaves a hold path through the driver
# below the hold margin, where it was not already, is undone. What is
# left is reported, and judged by the final stage and sign-off.
proc slew_violator_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins [string map {[ \\[ ] \\]} $name]
        }
    }
    if {[llength $pins] != [regexp -all {\(VIOLATED\)} $text]} {
        error "eco: [regexp -all {\(VIOLATED\)} $text] slew violations reported, [llength $pins] read"
    }
    return $pins
}

# Sign-off read a pin of run r45 at 324.2 ps that this session read
# under the limit, so drivers of pins over 300 ps are swapped.
set_max_transition 300 [current_design]

set slew_swapped 0
set slew_undone 0
foreach name [slew_violator_pins] {
    set pin [get_pins $name]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    foreach driver $drivers {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        set twin [fastest_twin $master]
        if {$twin eq ""} {
            continue
        }
        set hold_before [output_hold_slack $cell]
        replace_cell $cell [lindex [get_lib_cells */$twin] 0]
        if {[output_hold_slack $cell] < min($hold_before, $hold_margin)} {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
            incr slew_undone
            puts "eco: slew swap of [get_full_name $cell] undone for hold"
        } else {
            incr slew_swapped
            puts "eco: swapped [get_full_name $cell] $master for slew"
        }
    }
}
puts "eco: $slew_swapped drivers swapped to SLVT for slew, $slew_undone undone for hold,\
      [llength [slew_violator_pins]] pins still over 300 ps"
set_max_transition 320 [current_design]
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------
# Hold by slower twins
# ----------------------------------------------------------------

# A hold path below the limit at FF takes the RVT twin of a cell along
# it, the startpoint first, which needs no new routing either. A swap
# is kept only while every setup path through the cell keeps the setup
# margin and the path's hold improves. In run r45 the only routed hold
# miss (-4.1 ps) was a scan input fed straight from a flop 59 ps early.
proc slowest_twin {master_name} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master_name -> base]} {
        return ""
    }
    set twin ${base}_ASAP7_75t_R
    set db [ord::get_db]
    set from [$db findMaster $master_name]
    set to [$db findMaster $twin]
    if {$to eq "NULL" || [$to getWidth] != [$from getWidth] || [$to getHeight] != [$from getHeight]} {
        return ""
    }
    return $twin
}

proc output_setup_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    return $worst
}

proc swap_hold_paths {scene hold_limit setup_margin} {
    set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 200 \
        -endpoint_path_count 1 -slack_max $hold_limit]
    # An end that is an output port (scan_out) is kept as the object,
    # since get_pins does not find it by name.
    set ends {}
    foreach path $paths {
        set end [get_property $path endpoint]
        if {[get_property $end is_port]} {
            lappend ends [list port $end]
        } else {
            lappend ends [list pin [string map {[ \\[ ] \\]} [get_full_name $end]]]
        }
    }
    set kept 0
    set tried 0
    foreach end $ends {
        lassign $end kind name
        if {$kind eq "pin"} {
            set pin [get_pins $name]
        } else {
            set pin $name
        }
        set path [lindex [find_timing_paths -path_delay min -scenes $scene -to $pin] 0]
        set slack [get_property $path slack]
        if {$slack >= $hold_limit} {
            continue
        }
        foreach point [get_property $path points] {
            set out [get_property $point pin]
            if {[get_property $out direction] ne "output" || [get_property $out is_port]} {
                continue
            }
            set cell [get_cells -of_objects $out]
            set master [get_property $cell ref_name]
            set twin [slowest_twin $master]
            if {$twin eq ""} {
                continue
            }
            incr tried
            replace_cell $cell [lindex [get_lib_cells */$twin] 0]
            set after [get_property [lindex [find_timing_paths -path_delay min -scenes $scene -to $pin] 0] slack]
            if {$after <= $slack || [output_setup_slack $cell] < $setup_margin} {
                replace_cell $cell [lindex [get_lib_cells */$master] 0]
                continue
            }
            incr kept
            puts [format "eco: %s %s to %s for hold at %s, %s %.1f to %.1f ps" [get_full_name $cell] \
                $master $twin $scene [get_full_name $pin] $slack $after]
            set slack $after
            if {$slack >= $hold_limit} {
                break
            }
        }
    }
    puts "eco: [llength $ends] hold ends under $hold_limit ps at $scene, $tried swaps tried, $kept kept"
}

# Sign-off reads the routed hold as this session does (run r39), so the
# limit leaves 2 ps, and setup through a swapped cell keeps 15 ps. Hold
# is judged at both corners: in run r49 the swaps at FF left eight scan
# paths of u_refgen under 0 at SS, the worst at -3.8 ps.
swap_hold_paths FF 2.0 15.0
swap_hold_paths SS 2.0 15.0
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------
# Repair with new routing
# ----------------------------------------------------------------

# Sizing, buffering and hold repair need new routing, which runs in a
# session of its own (eco_route.tcl) on eco_unrouted.odb. This part
# runs only with ECO_REROUTE=1, and only where the swaps left a miss:
# setup below 0 at SS, hold below the 2 ps limit at FF or SS, or a pin over
# the slew limit. On the top the new routing takes about an hour.
proc worst_path_slack {delay scene} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
    return [expr {$path eq "" ? 1e30 : [get_property $path slack]}]
}
set reroute [expr {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE)}]
if {$reroute} {
    set swap_setup [worst_path_slack max SS]
    set swap_hold  [expr {min([worst_path_slack min FF], [worst_path_slack min SS])}]
    set swap_slew  [llength [slew_violator_pins]]
    puts [format "eco: after the swaps setup %.2f ps at SS, hold %.2f ps at FF and SS, %d pins over the slew limit" \
              $swap_setup $swap_hold $swap_slew]
    if {$swap_setup >= 0.0 && $swap_hold >= 2.0 && $swap_slew == 0} {
        puts "eco: the swaps left no miss, no repair with new routing"
        set reroute 0
    }
}
if {!$reroute} {
    write_db $build/eco.odb
    report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $build/reports/eco_setup.txt
    report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $build/reports/eco_hold.txt
    exit
}

set before [eco_snapshot]

# The same layer reserve as global routing (grt.tcl), so that the new
# guides count the tracks as the first ones did.
if {$design eq "kiln_rmd"} {
    set_global_routing_layer_adjustment M2-M7 0.25
} else {
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3-M7 0.15
}

# Every edit from here on marks its nets for new guides, and only those
# nets are routed again; the rest keep their guides and wires.
global_route -start_incremental

# Crossings off reg_clk's hold chains (hold_chains.tcl)
set moved_nets [move_crossings_off_hold_chains 0]

# The resizer leaves a net under case analysis alone, so scan_en is
# freed while the nets are buffered. The tree stage's clock gate copies
# join scan_en's branches after the placement's repair, and their SE
# pins read up to 1.07 ns of slew at sign-off (run r48).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

set ::env(SCAN_ENABLE_FREE) 1
read_sdc $sdc_file
unset_dont_use [get_lib_cells HB*]
set_macro_hold_margin
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
clear_macro_hold_margin
set_dont_use [get_lib_cells HB*]
unset ::env(SCAN_ENABLE_FREE)
read_sdc $sdc_file

set locked [eco_lock_unchanged $before]
detailed_placement
eco_unlock_cells $locked
check_placement -verbose

# ----------------------------------------------------------------
# New guides
# ----------------------------------------------------------------

set changed_nets [eco_changed_nets $before]
foreach name $moved_nets {
    eco_destroy_wire [$block findNet $name]
}

# A repair that changed nothing needs no new routing, which on the top
# takes about an hour: the swapped database is the stage's result.
if {[llength $changed_nets] == 0 && [llength $moved_nets] == 0} {
    global_route -end_incremental
    puts "eco: the repair with new routing changed nothing, no routing session"
    write_db $build/eco.odb
    exit
}

# The guides restored from the database count some gcells over
# capacity that detailed routing has already resolved, so congestion
# is allowed here and judged by the detailed router.
global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/eco_congestion.rpt
write_db $build/eco_unrouted.odb
