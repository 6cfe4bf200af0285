# ----------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ----------------------------------------------------------------

set design $::env(DESIGN)
read_db build/$design/route.odb
source [file join [file dirname [info script]] settings.tcl]

set block [ord::get_db_block]
file mkdir $build/reports

# ----------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------
# Repair
# ----------------------------------------------------------------

# Every placed cell is locked, so that only new and resized cells move.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

set ::env(SCAN_ENABLE_FREE) 1
read_sdc $sdc_file
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp
set_dont_use [get_lib_cells HB*]
unset ::env(SCAN_ENABLE_FREE)
read_sdc $sdc_file

detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# A net whose pins changed or moved loses its wires and is routed again.
set touched 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr touched
        }
    }
}
puts "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

detailed_route -output_drc $build/reports/eco_drc.rpt -or_seed 1 -verbose 1
check_antennas -report_file $build/reports/eco_antennas.txt

write_db $build/eco.odb
