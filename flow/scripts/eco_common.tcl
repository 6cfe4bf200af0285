# ----------------------------------------------------------------
# eco_common.tcl  Procedures of the stages on a routed database
# ----------------------------------------------------------------

# Sourced by eco.tcl, slew.tcl and eco_route.tcl after settings.tcl,
# inside which design, corners and build are set.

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
# follows. Returns the cells locked, which eco_unlock_cells frees again;
# the tap cells, locked since the clock tree, stay so.
proc eco_lock_unchanged {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [eco_unchanged $before $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc eco_unlock_cells {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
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
