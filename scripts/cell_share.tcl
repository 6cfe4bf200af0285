# ----------------------------------------------------------------
# cell_share.tcl  SLVT share and utilization of both levels
# ----------------------------------------------------------------

set slvt_limit        35.0
set utilization_range {53.0 55.0}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set databases [dict create \
    kiln_rmd [setting KILN_RMD_ODB build/kiln_rmd/final/kiln_rmd.odb] \
    kiln_mip [setting KILN_MIP_ODB build/kiln_mip/final/kiln_mip.odb]]
set placed_database [setting KILN_RMD_PLACED_ODB build/kiln_rmd/place.odb]
puts "Databases: [dict values $databases], placed top $placed_database"

# ----------------------------------------------------------------
# Instance classes
# ----------------------------------------------------------------

# Logic is every standard cell of the netlist. Taps, fill and decap
# (CORE SPACER) and antenna cells are physical only. The top's kiln_mip
# instance counts whole in the top's macro area, and its cells are
# counted from kiln_mip's own database.
proc census {path level} {
    if {![file isfile $path] || ![file readable $path]} {
        error "missing database $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    if {[$block getName] ne $level} {
        error "$path holds [$block getName], not $level"
    }
    set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]

    set counts [dict create logic 0 logic_slvt 0 all 0 all_slvt 0]
    set areas  [dict create logic 0.0 tap 0.0 macro 0.0 fill 0.0]
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type   [$master getType]
        switch -glob -- $type {
            CORE - CORE_TIEHIGH - CORE_TIELOW { set class logic }
            CORE_WELLTAP                      { set class tap }
            CORE_SPACER - CORE_ANTENNACELL    { set class fill }
            BLOCK*                            { set class macro }
            default {
                error "[$inst getName] has master [$master getName] of class $type"
            }
        }
        if {$class ne "fill" && ![$inst isPlaced]} {
            incr unplaced
        }
        dict set areas $class [expr {[dict get $areas $class] + [$master getWidth] * double([$master getHeight]) / $um2}]

        if {[$master getName] eq "kiln_mip"} {
            continue
        }
        set slvt [string match *_SL [$master getName]]
        dict incr counts all
        dict incr counts all_slvt $slvt
        if {$class eq "logic"} {
            dict incr counts logic
            dict incr counts logic_slvt $slvt
        }
    }
    if {$unplaced > 0} {
        error "$path has $unplaced unplaced instances"
    }

    set core [$block getCoreArea]
    dict set areas core [expr {[$core dx] * double([$core dy]) / $um2}]
    dict set areas utilization [expr {100.0 * ([dict get $areas logic] + [dict get $areas tap]
                                               + [dict get $areas macro]) / [dict get $areas core]}]
    odb::dbDatabase_destroy $db
    return [list $counts $areas]
}

proc share {count total} {
    if {$total == 0} {
        error "no instances to count"
    }
    return [expr {100.0 * $count / $total}]
}

set failures 0

# ----------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------

set totals [dict create logic 0 logic_slvt 0 all 0 all_slvt 0]
foreach level {kiln_rmd kiln_mip} {
    lassign [census [dict get $databases $level] $level] counts areas
    dict set census_counts $level $counts
    dict set census_areas  $level $areas
    foreach key [dict keys $totals] {
        dict incr totals $key [dict get $counts $key]
    }
}
dict set census_counts both $totals

# The limit applies to logic instances. The count of every instance,
# taps and fill included, is printed beside it.
puts "SLVT share, limit $slvt_limit% of logic instances:"
puts [format "  %-9s %9s %9s %9s   %9s %9s %9s" level logic slvt share all slvt share]
foreach level {kiln_rmd kiln_mip both} {
    set counts [dict get $census_counts $level]
    set logic_share [share [dict get $counts logic_slvt] [dict get $counts logic]]
    set all_share   [share [dict get $counts all_slvt] [dict get $counts all]]
    set result [expr {$logic_share <= $slvt_limit ? "PASS" : "FAIL"}]
    if {$result ne "PASS"} {
        incr failures
    }
    puts [format "  %-9s %9d %9d %8.3f%%   %9d %9d %8.3f%%" $level \
              [dict get $counts logic] [dict get $counts logic_slvt] $logic_share \
              [dict get $counts all] [dict get $counts all_slvt] $all_share]
    lappend summary [format "cell_share level=%s logic=%d logic_slvt=%d logic_share_pct=%.3f\
                             all=%d all_slvt=%d all_share_pct=%.3f result=%s" $level \
                         [dict get $counts logic] [dict get $counts logic_slvt] $logic_share \
                         [dict get $counts all] [dict get $counts all_slvt] $all_share $result]
}

# ----------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------

# Placed cells, taps and macros over the core, kiln_mip whole at the
# top. Fill and decap are left out.
puts "Utilization, areas in um2:"
puts [format "  %-9s %-9s %10s %10s %10s %10s %8s" level database core cells taps macros share]
foreach level {kiln_rmd kiln_mip} {
    dict set utilization_rows $level final [dict get $census_areas $level]
}
lassign [census $placed_database kiln_rmd] placed_counts placed_areas
dict set utilization_rows kiln_rmd place $placed_areas

foreach {level database} {kiln_rmd final kiln_mip final kiln_rmd place} {
    set areas [dict get $utilization_rows $level $database]
    set line [format "utilization level=%s database=%s core_um2=%.1f cells_um2=%.1f taps_um2=%.1f\
                      macros_um2=%.1f utilization_pct=%.2f" $level $database \
                  [dict get $areas core] [dict get $areas logic] [dict get $areas tap] \
                  [dict get $areas macro] [dict get $areas utilization]]
    puts [format "  %-9s %-9s %10.1f %10.1f %10.1f %10.1f %7.2f%%" $level $database \
              [dict get $areas core] [dict get $areas logic] [dict get $areas tap] \
              [dict get $areas macro] [dict get $areas utilization]]

    # The specification's figure holds at RTL freeze, on the top's placement.
    if {$database eq "place"} {
        lassign $utilization_range low high
        set value [dict get $areas utilization]
        set result [expr {$value >= $low && $value <= $high ? "PASS" : "FAIL"}]
        if {$result ne "PASS"} {
            incr failures
        }
        append line " range=$low..$high result=$result"
    }
    lappend summary $line
}

# ----------------------------------------------------------------
# Summary
# ----------------------------------------------------------------

foreach line $summary {
    puts $line
}
puts [expr {$failures ? "cell_share FAIL in $failures of 4 checks" : "cell_share PASS"}]
exit [expr {$failures > 0}]
