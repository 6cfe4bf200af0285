# ----------------------------------------------------------------
# annotation.tcl  Loaded drivers that lack parasitics
# ----------------------------------------------------------------

# A driver without parasitics may stand only where its net has no load,
# as on unused macro outputs and spare ties, which carry no wire. A
# partly annotated driver, listed with its missing loads, never may.
proc loaded_drivers_without_parasitics {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]

    set section ""
    set counts  {}
    set loaded  {}
    foreach line [split $annotation \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
            set section unannotated
            dict set counts $section $count
        } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
            set section partial
            dict set counts $section $count
        } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
            lappend loaded $name
        } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line]} {
            continue
        } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} {
                error "annotation report names an unknown pin $name"
            }
            set net [$pin net]
            if {$net eq "NULL"} {
                continue
            }
            set pins [$net connected_pin_iterator]
            while {[$pins has_next]} {
                set other [$pins next]
                if {[$other is_leaf] && [$other is_load]} {
                    lappend loaded $name
                    break
                }
            }
            $pins finish
        } else {
            error "unparsed line in the annotation report: $line"
        }
    }
    if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
        error "annotation report lacks its counts"
    }
    return $loaded
}
