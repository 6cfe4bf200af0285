# ----------------------------------------------------------------
# hold_chains.tcl  Crossings moved off hold-buffer chains
# ----------------------------------------------------------------

# reg_clk's 300 ps of hold uncertainty puts chains of HB cells after some
# of its registers. Where a chain's end also feeds a crossing into clk,
# which has no hold check, the crossing carries the chain's delay for
# nothing and misses its 1 ns bound (the top's -18.6 ps at global
# routing, run r09: seven HB4 cells). For each crossing path with less
# than slack_max of setup slack, its first pin after the chain moves to
# the net ahead of the chain. Hold repair after this mends any register
# path that the move shortens. Returns the names of the nets whose pins
# changed, so that a routed stage can route them again.
proc move_crossings_off_hold_chains {slack_max} {
    set moved_nets [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $slack_max \
                          -group_path_count 1000 -endpoint_path_count 1] {
        # A path from an input without a clock (pwr_mip_iso_n, which a
        # maximum delay bounds) has no start clock and is no crossing.
        set start_clock [get_property $path_end startpoint_clock]
        set end_clock   [get_property $path_end endpoint_clock]
        if {$start_clock eq "NULL" || $end_clock eq "NULL"
            || [get_full_name $start_clock] eq [get_full_name $end_clock]} {
            continue
        }
        set iterms {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                lappend iterms NULL
            } else {
                lappend iterms [sta::sta_to_db_pin $pin]
            }
        }
        set first -1
        set last  -1
        for {set i 0} {$i < [llength $iterms]} {incr i} {
            set iterm [lindex $iterms $i]
            if {$iterm ne "NULL" && [string match HB* [[[$iterm getInst] getMaster] getName]]} {
                if {$first < 0} {
                    set first $i
                }
                set last $i
            }
        }
        if {$first < 0 || $last + 1 >= [llength $iterms]
            || [lindex $iterms [expr {$last + 1}]] eq "NULL"} {
            continue
        }
        set load   [lindex $iterms [expr {$last + 1}]]
        set chain  [$load getNet]
        set source [[lindex $iterms $first] getNet]
        if {$chain eq $source} {
            continue
        }
        $load disconnect
        $load connect $source
        dict set moved_nets [$chain getName] 1
        dict set moved_nets [$source getName] 1
        puts "hold_chains: [[$load getInst] getName]/[[$load getMTerm] getName] moved\
              ahead of its hold chain, onto [$source getName]"
    }
    return [dict keys $moved_nets]
}
