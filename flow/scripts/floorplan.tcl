# ----------------------------------------------------------------
# floorplan.tcl  Outline, macros, pins and taps
# ----------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_sdc $sdc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------
# Synthesis buffers
# ----------------------------------------------------------------

# The top's synthesis buffers (about 9,500 cells, 800 um2) go before
# placement, and the placement's repair buffers from real wire lengths.
# Kept, they left placement at -34.3 ps and 33,872 um2 (run r47), and
# removed at -8.2 ps and 33,710 um2 (run r48). kiln_mip keeps the
# netlist that it was laid out from.
if {$design eq "kiln_rmd"} {
    set before [llength [$block getInsts]]
    remove_buffers
    puts "floorplan: [expr {$before - [llength [$block getInsts]]}] synthesis buffers removed"
}

# ----------------------------------------------------------------
# Outline
# ----------------------------------------------------------------

# Cell area counts each flop at the size of its scan twin.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match DFFHQN* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_area_growth * $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

lassign $core_margin margin_x margin_y
set row 0.270
set site 0.054
if {$design eq "kiln_rmd"} {
    lassign $top_outline width height
    set core_area [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y)}]
    puts [format "floorplan: utilization %.1f%% of the fixed outline" \
        [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
} else {
    set core_size [expr {$macro_area + $cell_area / $mip_cell_density}]
    set width $mip_width
    set rows  [expr {int(ceil($core_size / ($width - 2 * $margin_x) / $row))}]
    set height [expr {$rows * $row + 2 * $margin_y}]
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, outline %.3f x %.3f um" \
    $cell_area $macro_area $width $height]

initialize_floorplan -site $site_name -die_area [list 0 0 $width $height] \
    -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------

# Every macro pin sits on the left edge (M4), so R0 faces west and MY
# east. A y that is a multiple of 0.048 um puts the pins on M4 tracks,
# and "north" places a macro flush with the north edge.
#
# kiln_mip stood at x = 108 um until run r19. Its northwest corner then
# left a window 5.1 um wide between itself and source macro 3's
# southeast corner, which every route from the southwest of the die to
# the east had to pass, and detailed routing stalled there (runs r12,
# r18). At x = 148 um the window is 45.1 um wide. The step of 40 um is
# the bump pitch, so the bumps over kiln_mip keep their places on its
# M9 straps: an x of 128 um would put VSS bump (131, 6) over kiln_mip
# where its grid has no strap. kiln_mip's signal pins are on its own M5
# tracks (0.048 um pitch) and M4 tracks, so its x is a multiple of
# 0.24 um, which puts them on the top's M5 tracks and its M8 straps on
# the top's M8 and M9 pitch: at 148.000 um the router found no access
# point on them (DRT-0073, run r20), and 148.080 um is the nearest
# multiple east. The M9 straps over it stand at x = 7 + 20k um either
# way, so the bumps keep theirs.
#
#   Master             Index  x        y       Orient
set macro_plan(kiln_rmd) {
    fakeram_256x128    0      12.000   north   MY
    fakeram_256x128    1      40.720   north   R0
    fakeram_256x128    2      57.440   north   MY
    fakeram_256x128    3      86.160   north   R0
    fakeram7_128x64    0      74.000    0.000  MY
    fakeram7_128x64    1      74.000   22.080  MY
    kiln_mip           0     148.080    0.000  R0
}
# In kiln_mip, macro 2 stands flush with the east edge and faces west,
# so that all three read ports face the middle, where the 3:1 read mux
# and the weight outputs are. Facing east, its read data ran from the
# east edge past the macro to the mux, 74 um away, and missed output setup
# by 35 ps (run r10).
set macro_plan(kiln_mip) {
    fakeram7_64x256    0       0.000    0.000  MY
    fakeram7_64x256    1      45.850    0.000  R0
    fakeram7_64x256    2      91.706    0.000  R0
}

proc instances_of {master_name} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

foreach master_name [lsort -unique [lmap {m i x y o} $macro_plan($design) {set m}]] {
    set planned [llength [lsearch -all -exact $macro_plan($design) $master_name]]
    set found   [llength [instances_of $master_name]]
    if {$found != $planned} {
        error "floorplan: $found instances of $master_name, $planned planned"
    }
}

foreach {master_name index x y orient} $macro_plan($design) {
    set inst [$block findInst [lindex [instances_of $master_name] $index]]
    if {$y eq "north"} {
        set top [expr {$height - double([[$inst getMaster] getHeight]) / $dbu}]
        set y [expr {floor($top / 0.048) * 0.048}]
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s (%s) at %.3f %.3f %s" [$inst getName] $master_name $x $y $orient]
}

# ----------------------------------------------------------------
# Keep-outs and taps
# ----------------------------------------------------------------

# Rows stop a keep-out short of every macro. Hold buffers for the macro
# pins then sit just outside it, in the channels.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_pin_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------

proc ports {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

if {$design eq "kiln_rmd"} {
    # Samples enter on the west, candidates leave on the east, and the
    # register port, power control and scan sit on the south, west of the
    # neighbor memories. The clock comes in at the southwest corner.
    set_io_pin_constraint -pin_names {clk} -region bottom:1-2
    set_io_pin_constraint -pin_names {rst_n} -region bottom:2-3
    set_io_pin_constraint -pin_names [ports src_*] -region left:4-[expr {int($height) - 4}] \
        -group -order
    set_io_pin_constraint -pin_names [ports cand_*] \
        -region right:[expr {int($height / 2)}]-[expr {int($height) - 4}] -group -order
    set_io_pin_constraint -pin_names [ports reg_*] -region bottom:4-40 -group -order
    set_io_pin_constraint -pin_names [ports pwr_* scan_*] -region bottom:42-72 -group -order
} else {
    # Clock, reset and scan come in on the west, above the first weight
    # macro. Every other pin faces the top's logic on the north edge:
    # boundary and vector pins under kiln_refgen, weights under
    # kiln_array, reduced prediction and upsampling towards kiln_satd.
    set_io_pin_constraint -pin_names {clk rst_n} -region left:50-52
    set_io_pin_constraint -pin_names [ports scan_*] -region left:53-60 -group -order
    set_io_pin_constraint -pin_names [ports bd_* pv_*] -region top:2-30 -group -order
    set_io_pin_constraint -pin_names [ports wt_*] -region top:31-94 -group -order
    set_io_pin_constraint -pin_names [ports rd_*] -region top:95-109 -group -order
    set_io_pin_constraint -pin_names [ports up_*] -region top:110-123 -group -order
}
place_pins -hor_layers M4 -ver_layers M5

write_db $build/floorplan.odb
