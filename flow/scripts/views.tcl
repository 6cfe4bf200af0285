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

# Views carry the tree's real insertion, with the routed parasitics
# once they exist. A placed block has no tree, so its views take ideal
# clocks with the plan's 150 ps of insertion inside kiln_mip, which the
# top's constraints assume until the top's own tree is built.
if {$source ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$source eq "place"} {
    set_clock_latency 150 [all_clocks]
}
if {$source eq "final"} {
    read_spef build/$design/final/$design.spef
} else {
    estimate_parasitics -placement
}

write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
    $view_dir/${design}_$corner.lib

# ----------------------------------------------------------------
# Abstract and insertion
# ----------------------------------------------------------------

# The top's early tap for this block aims at the mean arrival at its
# registers, measured from its clock pin at SS.
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef

    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match SDFH* $master]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set insertion [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set file [open $view_dir/${design}_insertion.tcl w]
    puts $file "# Written by flow/scripts/views.tcl from $source"
    puts $file [format "set mip_insertion %.1f" $insertion]
    close $file
    puts [format "views: mean insertion %.1f ps over %d registers" $insertion [llength $arrivals]]
}
