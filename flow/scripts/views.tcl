# ----------------------------------------------------------------
# views.tcl  Abstract and timing model of a hardened block
# ----------------------------------------------------------------

set design $::env(DESIGN)
set source $::env(VIEW_SOURCE)
if {$source eq "final"} {
    read_db build/$design/final/$design.odb
} else {
    read_db build/$design/$source.odb
}
source [file join [file dirname [info script]] settings.tcl]

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# The functional mode's views keep the plain names that the top's flow
# and sign-off read. Another mode's carry its name.
set mode func
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
}
set view_name ${design}_$corner
if {$mode ne "func"} {
    set view_name ${design}_${mode}_$corner
}

# Views carry the tree's real insertion, with the routed parasitics
# once they exist. A placed block has no tree, so its views take ideal
# clocks with the plan's 150 ps of insertion inside kiln_mip, which the
# top's constraints assume until the top's own tree is built.
if {$source ne "place"} {
    set ::clock_tree_built 1
}
read_sdc constraints/${design}_$mode.sdc
if {$source eq "place"} {
    set_clock_latency 150 [all_clocks]
}
if {$source eq "final"} {
    read_spef build/$design/final/$design.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -scene $corner -library_name $view_name -cell_name $design \
    $view_dir/$view_name.lib

# ----------------------------------------------------------------
# Abstract and insertion
# ----------------------------------------------------------------

# Clock arrival at the registers, the macro clock pins and the clock
# pin of any block inside, late and with the constraints' derates, for
# the integration notes
if {$mode eq "func"} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match SDFH* $master]} {
            set clocks [get_property $pin clocks]
            set clock [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "no clock"}]
            dict lappend arrivals $clock [get_property $pin arrival_max_rise]
        }
    }
    dict for {clock times} $arrivals {
        puts [format "views: %s %s arrival at %d registers mean %.1f min %.1f max %.1f ps" $corner $clock \
            [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    set core_arrivals [dict get $arrivals clk]
    set insertion [expr {[tcl::mathop::+ {*}$core_arrivals] / [llength $core_arrivals]}]

    set macro_arrivals {}
    foreach master $macro_masters($design) {
        foreach cell [get_cells -hierarchical -filter "ref_name==$master"] {
            lappend macro_arrivals [get_property [get_pins -of_objects $cell -filter "lib_pin_name==clk"] \
                arrival_max_rise]
        }
    }
    puts [format "views: %s clk arrival at %d macro clock pins min %.1f max %.1f ps" $corner \
        [llength $macro_arrivals] [tcl::mathfunc::min {*}$macro_arrivals] [tcl::mathfunc::max {*}$macro_arrivals]]

    foreach pin [get_pins -quiet u_mip/clk] {
        puts [format "views: %s clk arrival at %s %.1f ps" $corner [get_full_name $pin] \
            [get_property $pin arrival_max_rise]]
    }
}

# The top's early tap for this block aims at the mean arrival at its
# registers, measured from its clock pin at SS.
if {$corner eq "SS" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

    set file [open $view_dir/${design}_insertion.tcl w]
    puts $file "# Written by flow/scripts/views.tcl from $source"
    puts $file [format "set mip_insertion %.1f" $insertion]
    close $file
    puts [format "views: mean insertion %.1f ps over %d registers" $insertion [llength $core_arrivals]]
}
