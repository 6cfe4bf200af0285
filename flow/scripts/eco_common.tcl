# ----------------------------------------------------------------
# eco_common.tcl  Procedures of the stages on a routed database
# ----------------------------------------------------------------

# Sourced by eco.tcl and slew.tcl after settings.tcl, inside which
# design, corners and build are set.

set eco_script_dir [file dirname [info script]]

# Extraction in the stage's own session timed kiln_mip's outputs 150 ps
# better than sign-off, and it drops the router's patches from the
# database in memory, after which detailed routing counted 330,471
# violations at 30% of its first pass. So the SPEF comes from a session
# of its own (extract.tcl) and is read for each corner.
proc eco_parasitics {source spef} {
    global design corners eco_script_dir
    exec env DESIGN=$design EXTRACT_SOURCE=$source EXTRACT_SPEF=$spef \
        openroad -exit -no_init -threads [ord::thread_count] \
        [file join $eco_script_dir extract.tcl] >@ stdout 2>@ stderr
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# Each instance's master and location before a repair, for
# eco_lock_unchanged and eco_changed_nets
proc eco_snapshot {} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $before
}

proc eco_unchanged {before inst} {
    set name [$inst getName]
    return [expr {[dict exists $before $name]
                  && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

# After the repair, every placed cell that it left as it was is locked,
# so that only new and resized cells move in the detailed placement that
# follows; eco_unlock_cells frees them again.
proc eco_lock_unchanged {before} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [eco_unchanged $before $inst]} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc eco_unlock_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

proc eco_destroy_wire {net} {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# The nets of every instance that is new, or whose master or location
# changed since eco_snapshot, lose their wires. Returns their names.
proc eco_changed_nets {before} {
    set touched [dict create]
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[eco_unchanged $before $inst]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
                eco_destroy_wire $net
            }
        }
    }
    puts "eco: $changed cells new, resized or moved; [dict size $touched] nets to route again"
    return [dict keys $touched]
}

# Detailed routing of a database whose touched nets have lost their
# wires. The router can stop with DRT-1231 on a pin of an untouched net
# that has no access point beside the wires that stand (run r21, on a
# resumed route). Such a pin's net then loses its wires too and the
# router starts again, three times at most; any other error stops.
proc eco_detailed_route {drc_report} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -or_seed 1 -verbose 1} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            # The router ends after its last pass whatever it has left,
            # so the stage stops on any violation. In a trial on
            # kiln_mip's routed database (run r22) it left 2,865.
            set counts [regexp -all -inline {Number of violations = (\d+)} $output]
            if {[llength $counts] == 0} {
                error "eco: detailed routing printed no violation count"
            }
            set remaining [lindex $counts end]
            if {$remaining > 0} {
                error "eco: detailed routing ended with $remaining violations ($drc_report)"
            }
            return
        }
        if {$attempt == 4 || ![regexp {DRT-1231} "$output\n$message"]} {
            error "eco: detailed routing failed: $message"
        }
        set nets [dict create]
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
                    dict set nets [[$iterm getNet] getName] [$iterm getNet]
                }
            }
        }
        if {[dict size $nets] == 0} {
            error "eco: DRT-1231 named no pin of this database: $message"
        }
        puts "eco: DRT-1231 on [dict size $nets] nets, [join [dict keys $nets] {, }]; their wires go and routing starts again"
        dict for {name net} $nets {
            eco_destroy_wire $net
        }
    }
}

# Diodes and another routing pass while antenna violations remain
proc eco_antennas {drc_report antenna_report} {
    for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
        repair_antennas -ratio_margin 30
        eco_detailed_route $drc_report
    }
    check_antennas -report_file $antenna_report
}

# The end of a stage that changed cells: the nets of every new, resized
# or moved cell are routed again, and the database ($stage.odb) and its
# reports written. Unlocks the cells first.
proc eco_route_changes {stage before} {
    global build
    eco_unlock_cells
    eco_changed_nets $before

    # The guides restored from the database count some gcells over
    # capacity that detailed routing has already resolved, so congestion
    # is allowed here and judged by the detailed router.
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $build/reports/${stage}_congestion.rpt
    eco_detailed_route $build/reports/${stage}_drc.rpt
    eco_antennas $build/reports/${stage}_drc.rpt $build/reports/${stage}_antennas.txt
    write_db $build/$stage.odb

    eco_parasitics $build/$stage.odb $build/reports/${stage}_after.spef
    report_design_area
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $build/reports/${stage}_setup.txt
    report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $build/reports/${stage}_hold.txt
}
