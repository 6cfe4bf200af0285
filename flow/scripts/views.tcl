# ----------------------------------------------------------------
# views.tcl  Abstract and timing model of a hardened block
# ----------------------------------------------------------------

set design $::env(DESIGN)
read_db build/$design/$::env(VIEW_SOURCE).odb
source [file join [file dirname [info script]] settings.tcl]

set corner $::env(VIEW_CORNER)
file mkdir $build/views

# Views from a database with a clock tree carry its real insertion.
if {$::env(VIEW_SOURCE) eq "cts"} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file
estimate_parasitics -placement

write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
    $build/views/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
}
