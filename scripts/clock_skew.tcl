# ----------------------------------------------------------------
# clock_skew.tcl  Core clock skew and insertion, both levels
# ----------------------------------------------------------------

set skew_limit      80.0
set insertion_limit 350.0

source [file join [file dirname [info script]] flat_setup.tcl]

if {![info exists ::env(FLAT_CORNER)]} {
    set failures [run_sessions clock_skew [info script] {func} {SS FF}]
    puts [expr {$failures ? "clock_skew FAIL in $failures of 2 sessions" : "clock_skew PASS"}]
    exit [expr {$failures > 0}]
}

# Skew and insertion are taken from the tree's own delays, so the
# derates and the uncertainty are removed here. The timing check
# carries the on-chip variation.
unset_timing_derate
set_clock_uncertainty 0 [get_clocks clk]

# ----------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------

set sinks [all_registers -clock clk -clock_pins]
set sink_names {}
foreach pin $sinks {
    dict set sink_names [get_full_name $pin] 1
}

# Every macro clock pin must be among the sinks.
set macros [get_cells -hierarchical * -filter is_memory]
if {[llength $macros] == 0} {
    error "no SRAM macro found"
}
foreach macro $macros {
    set clock_pins [get_pins -of_objects $macro -filter is_register_clock]
    if {[llength $clock_pins] == 0} {
        error "[get_full_name $macro] has no clock pin"
    }
    foreach pin $clock_pins {
        if {![dict exists $sink_names [get_full_name $pin]]} {
            error "[get_full_name $pin] is not clocked by clk"
        }
    }
}

# ----------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------

# Every sink is a rising-edge register or macro.
set arrivals {}
set groups {}
foreach pin $sinks {
    set name  [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
        error "$name has no clock arrival ($early, $late)"
    }
    lappend arrivals [list $name $early $late]

    set level [expr {[string match u_mip/* $name] ? "kiln_mip" : "kiln_rmd"}]
    set kind  [expr {[get_property [get_cells -of_objects $pin] is_memory] ? "macros" : "registers"}]
    dict lappend groups "$level $kind" [list $early $late]
}

set earliest [lsort -real -index 1 $arrivals]
set latest   [lsort -real -decreasing -index 2 $arrivals]
set first     [lindex $earliest 0 1]
set insertion [lindex $latest 0 2]
set skew      [expr {$insertion - $first}]

puts "Sinks by level, arrival in ps:"
puts [format "  %-20s %8s %10s %10s" group pins earliest latest]
foreach group [lsort [dict keys $groups]] {
    set times [dict get $groups $group]
    puts [format "  %-20s %8d %10.1f %10.1f" $group [llength $times] \
              [lindex [lsort -real -index 0 $times] 0 0] [lindex [lsort -real -index 1 $times] end 1]]
}

puts "Earliest sinks:"
foreach entry [lrange $earliest 0 4] {
    puts [format "  %8.1f  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts "Latest sinks:"
foreach entry [lrange $latest 0 4] {
    puts [format "  %8.1f  %s" [lindex $entry 2] [lindex $entry 0]]
}

# ----------------------------------------------------------------
# Stages of the top's tree
# ----------------------------------------------------------------

# Mean late arrival at each stage of the tree that the top's flow lays
# out (its cell names: clkbuf_node for the root, clkbuf_node<digits>
# for the distribution, clkbuf_tap_, clkbuf_leaf_, clkbuf_mip_ for
# kiln_mip's branch), at kiln_mip's clock pin and at each level's sinks, for the clock budget table of the
# implementation plan. A stage that matches no pin stops the check.
proc stage_arrivals {label pins} {
    if {[llength $pins] == 0} {
        error "no pin of the tree stage '$label'"
    }
    set times [lmap pin $pins {get_property $pin arrival_max_rise}]
    foreach time $times {
        if {![string is double -strict $time] || abs($time) > 1e6} {
            error "a pin of the tree stage '$label' has no clock arrival"
        }
    }
    puts [format "  %-28s %6d %8.1f %8.1f %8.1f" $label [llength $times] \
              [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
              [tcl::mathfunc::max {*}$times]]
}
puts "Tree stages, late arrival in ps:"
puts [format "  %-28s %6s %8s %8s %8s" stage pins min mean max]
stage_arrivals "root input (trunk end)" [get_pins clkbuf_node/A]
stage_arrivals "distribution inputs"    [lmap pin [get_pins -quiet clkbuf_node*/A] {
    expr {[get_full_name $pin] eq "clkbuf_node/A" ? [continue] : $pin}
}]
stage_arrivals "tap inputs"             [get_pins -quiet clkbuf_tap_*/A]
stage_arrivals "leaf buffer inputs"     [get_pins -quiet clkbuf_leaf_*/A]
# u_mip/clk is a hierarchical pin in the flat session, so kiln_mip's
# clock pin is read at the output of the branch's last repeater
# (clkbuf_mip_<n>, beside the pin).
set mip_repeaters [lsort -dictionary [lmap pin [get_pins -quiet clkbuf_mip_*/Y] {get_full_name $pin}]]
if {[llength $mip_repeaters] == 0} {
    error "no repeater of kiln_mip's clock branch"
}
stage_arrivals "kiln_mip pin (branch end)" [get_pins [lindex $mip_repeaters end]]
set level_pins [dict create kiln_rmd {} kiln_mip {}]
foreach pin $sinks {
    dict lappend level_pins [expr {[string match u_mip/* [get_full_name $pin]] ? "kiln_mip" : "kiln_rmd"}] $pin
}
foreach level {kiln_rmd kiln_mip} {
    stage_arrivals "$level sinks" [dict get $level_pins $level]
}

# ----------------------------------------------------------------
# Launch and capture pairs
# ----------------------------------------------------------------

# The worst launch and capture pair, for information only. It counts
# clock gate enable checks too, where the gate's clock pin sits a stage
# up the tree, so it can exceed the spread that the limit applies to.
set pair_skew {}
foreach side {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$side -digits 1
    set report [sta::redirect_string_end]
    puts $report
    set clock ""
    foreach line [split $report \n] {
        if {[regexp {^Clock (\S+)$} $line -> clock]} {
            continue
        }
        if {$clock eq "clk" && [regexp "^\\s*(-?\[0-9.\]+) $side skew\$" $line -> value]} {
            dict set pair_skew $side $value
        }
    }
    if {![dict exists $pair_skew $side]} {
        error "report_clock_skew -$side gave no skew for clk"
    }
}

# ----------------------------------------------------------------
# Summary
# ----------------------------------------------------------------

set result [expr {$skew <= $skew_limit && $insertion <= $insertion_limit ? "PASS" : "FAIL"}]
puts [format "clock_skew mode=%s corner=%s sinks=%d insertion_ps=%.1f skew_ps=%.1f\
              pair_setup_skew_ps=%.1f pair_hold_skew_ps=%.1f result=%s" \
          $mode $corner [llength $sinks] $insertion $skew \
          [dict get $pair_skew setup] [dict get $pair_skew hold] $result]
exit [expr {$result ne "PASS"}]
