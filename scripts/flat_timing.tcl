# ----------------------------------------------------------------
# flat_timing.tcl  Setup and hold across both levels
# ----------------------------------------------------------------

source [file join [file dirname [info script]] flat_setup.tcl]

if {![info exists ::env(FLAT_CORNER)]} {
    set failures [run_sessions flat_timing [info script] {func func_mip_off shift} {SS FF} 1]
    puts [expr {$failures ? "flat_timing FAIL in $failures of 6 sessions" : "flat_timing PASS"}]
    exit [expr {$failures > 0}]
}

# ----------------------------------------------------------------
# Constraint coverage
# ----------------------------------------------------------------

# Flags of check_timing_cmd: no input delay, no output delay, multiple
# clocks, no clock, unconstrained endpoints, loops, generated clocks.
# The asynchronous inputs have no input delay, only the set_max_delay
# bound of the constraints, and the first stage of each synchronizer is
# bounded by it alone. Such an endpoint has a slack, so it counts as
# constrained, and only endpoints without one are misses. OpenSTA words
# that warning "There are N input ports missing set_input_delay."; any
# other input in it, or another wording, stays a miss.
set asynchronous {rst_n reg_rst_n pwr_mip_iso_n}
set warnings {}
foreach warning [sta::check_timing_cmd 1 1 1 1 0 1 1] {
    set items {}
    set no_input_delay [regexp {input ports missing set_input_delay} [lindex $warning 0]]
    foreach item [lrange $warning 1 end] {
        if {$no_input_delay && [lsearch -exact $asynchronous $item] >= 0} {
            continue
        }
        lappend items $item
    }
    if {[llength $items] > 0} {
        lappend warnings [concat [list [lindex $warning 0]] $items]
    }
}

set unconstrained 0
foreach warning [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach item [lrange $warning 1 end] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $item]]
        if {$pin ne "" && [get_property $pin slack_max] < 1e29} {
            continue
        }
        lappend warnings [list "unconstrained endpoint" $item]
        incr unconstrained
    }
}
foreach warning $warnings {
    puts [lindex $warning 0]
    foreach item [lrange $warning 1 end] {
        puts "  $item"
    }
}

# ----------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------

report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay min -group_path_count 20 -format end -digits 1

# ----------------------------------------------------------------
# Summary
# ----------------------------------------------------------------

set figures {}
set result PASS
foreach {name side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    if {$worst > 1.0} {
        # No constrained path at all
        dict set figures ${name}_wns_ps none
        set result FAIL
    } else {
        dict set figures ${name}_wns_ps [format %.1f [expr {$worst * 1e12}]]
        if {$worst < 0} {
            set result FAIL
        }
    }
    dict set figures ${name}_tns_ps [format %.1f [expr {$total * 1e12}]]
    dict set figures ${name}_violations [sta::endpoint_violation_count $side]
}
if {$unconstrained > 0 || [llength $warnings] > 0} {
    set result FAIL
}

set line "flat_timing mode=$mode corner=$corner"
dict for {name value} $figures {
    append line " $name=$value"
}
append line " unconstrained=$unconstrained check_setup_warnings=[llength $warnings] result=$result"
puts $line
exit [expr {$result ne "PASS"}]
