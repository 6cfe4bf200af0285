# ----------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ----------------------------------------------------------------

set design $::env(DESIGN)
set source [expr {[info exists ::env(CHECK_SOURCE)] ? $::env(CHECK_SOURCE) : "place"}]
read_db build/$design/$source.odb
source flow/scripts/settings.tcl
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc um {value} {
    global dbu
    return [format %.2f [expr {double($value) / $dbu}]]
}

# ----------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------

# The top is held to the specification's 54% (cells, taps and macros,
# kiln_mip whole, over the core), within 4 points until RTL freeze.
# kiln_mip leaves a fifth of its core free for repair and the tree.
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set core_size [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_size}]
if {$design eq "kiln_rmd"} {
    check {abs($utilization - 54.0) <= 4.0} \
        [format "utilization %.1f%% within 54 +- 4%%" $utilization]
} else {
    check {$utilization <= 80.0} [format "utilization %.1f%% at most 80%%" $utilization]
}

# ----------------------------------------------------------------
# Macros
# ----------------------------------------------------------------

# R0 or MY only, fixed, inside the die, apart from one another, with no
# cell inside the keep-out, and the pin edge (west in R0, east in MY)
# facing at least 5 um of free channel or the core's edge.
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    check {[$inst getOrient] in {R0 MY}} "$name orientation [$inst getOrient]"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} \
        "$name placement status [$inst getPlacementStatus]"
    check {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
           && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]} "$name inside the die"

    set keep_x [expr {round($macro_pin_halo * $dbu)}]
    set keep_y [expr {round($macro_halo * $dbu)}]
    set intruders 0
    set overlaps 0
    foreach other [$block getInsts] {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[[$other getMaster] isBlock]} {
            set margin_x 0
            set margin_y 0
        } else {
            set margin_x $keep_x
            set margin_y $keep_y
        }
        if {[$other_box xMax] > [$box xMin] - $margin_x && [$other_box xMin] < [$box xMax] + $margin_x
            && [$other_box yMax] > [$box yMin] - $margin_y && [$other_box yMin] < [$box yMax] + $margin_y} {
            if {[[$other getMaster] isBlock]} {
                incr overlaps
            } else {
                incr intruders
            }
        }
    }
    check {$overlaps == 0} "$name overlaps no macro"
    check {$intruders == 0} "$name keep-out of [um $keep_x] x [um $keep_y] um clear ($intruders inside)"

    if {[[$inst getMaster] getName] ne "kiln_mip"} {
        set channel [expr {round(5.0 * $dbu)}]
        if {[$inst getOrient] eq "R0"} {
            set face [list [expr {[$box xMin] - $channel}] [$box yMin] [$box xMin] [$box yMax]]
        } else {
            set face [list [$box xMax] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
        }
        lassign $face face_x0 face_y0 face_x1 face_y1
        set blocked [expr {$face_x0 < [$die xMin] || $face_x1 > [$die xMax]}]
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$other_box xMin] < $face_x1 && [$other_box xMax] > $face_x0
                && [$other_box yMin] < $face_y1 && [$other_box yMax] > $face_y0} {
                set blocked 1
            }
        }
        check {!$blocked} "$name pins face a free channel"
    }
}

# Every signal pin of a macro lies on a track of its layer, in the
# layer's direction, or the router finds no access point on it
# (DRT-0073 on kiln_mip's M5 pins at x = 148.000 um, run r20).
proc track_set {layer} {
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} {
        return {}
    }
    set tracks [dict create]
    set coordinates [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
    foreach coordinate $coordinates {
        dict set tracks $coordinate 1
    }
    return $tracks
}

set track_sets [dict create]
foreach inst $macros {
    set box [$inst getBBox]
    set off_track {}
    set pins 0
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                    continue
                }
                if {![dict exists $track_sets [$layer getName]]} {
                    dict set track_sets [$layer getName] [track_set $layer]
                }
                set tracks [dict get $track_sets [$layer getName]]
                set x2 [expr {[$shape xMin] + [$shape xMax]}]
                if {[$inst getOrient] eq "MY"} {
                    set x2 [expr {2 * [$box xMax] - $x2}]
                } else {
                    set x2 [expr {2 * [$box xMin] + $x2}]
                }
                set y2 [expr {2 * [$box yMin] + [$shape yMin] + [$shape yMax]}]
                set centre [expr {[$layer getDirection] eq "VERTICAL" ? $x2 : $y2}]
                incr pins
                if {$centre % 2 != 0 || ![dict exists $tracks [expr {$centre / 2}]]} {
                    lappend off_track "[$mterm getName] ([$layer getName])"
                }
            }
        }
    }
    check {$pins > 0 && [llength $off_track] == 0} \
        "[$inst getName] signal pins on tracks ([llength $off_track] of $pins off: [join [lrange $off_track 0 2] {, }])"
}

# ----------------------------------------------------------------
# Pins
# ----------------------------------------------------------------

# Edge of every pin, and a track pitch of room for each on its edge
proc edge_of {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

if {$design eq "kiln_rmd"} {
    set pin_sides {src_* west cand_* east reg_* south pwr_* south scan_* south
                   clk south rst_n south}
} else {
    set pin_sides {clk west rst_n west scan_* west}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_* [$bterm getName]]} {
            lappend pin_sides [$bterm getName] north
        }
    }
}

set misplaced {}
set on_edge [dict create west 0 east 0 south 0 north 0 inside 0]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set edge [edge_of $bterm]
    dict incr on_edge $edge
    foreach {pattern side} $pin_sides {
        if {[string match $pattern [$bterm getName]]} {
            if {$edge ne $side} {
                lappend misplaced "[$bterm getName] on $edge, not $side"
            }
            break
        }
    }
}
check {[llength $misplaced] == 0} "pins on their edges [join [lrange $misplaced 0 4] {, }]"

set pitch [expr {round(0.048 * $dbu)}]
dict for {edge count} $on_edge {
    if {$edge eq "inside"} {
        check {$count == 0} "no pin off the edges ($count)"
        continue
    }
    set length [expr {$edge in {west east} ? [$die dy] : [$die dx]}]
    check {$count * $pitch <= $length} \
        "$count pins on the $edge edge fit [um $length] um at [um $pitch] um tracks"
}

if {$design eq "kiln_rmd"} {
    set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    check {[$clock_box xMax] <= [$die xMin] + round(5.0 * $dbu)} \
        "clk within 5 um of the southwest corner"
}

# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------

# A chain is traced from its scan_in through buffers, SI and QN to its
# scan_out. At the top, chains 14 and 15 pass through kiln_mip and its
# output clamps.
proc buffer_cell {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc next_scan_pins {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "SI"} {
            lappend found $iterm
        } elseif {[[$inst getMaster] isBlock]} {
            lappend found $iterm
        } elseif {[buffer_cell $inst] || [string match scan_out_buffer* [$inst getName]]
                  || [string match *clamp* [$inst getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[next_scan_pins $output]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    return $found
}

set chained [dict create]
set chain_lengths [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set flops {}
    set net [$bterm getNet]
    set end ""
    while {1} {
        set next [next_scan_pins $net]
        if {[llength $next] != 1} {
            set end "a fork or an open end ([llength $next] scan loads)"
            break
        }
        set pin [lindex $next 0]
        if {[string match *dbBTerm $pin]} {
            set end [$pin getName]
            break
        }
        set inst [$pin getInst]
        if {[[$inst getMaster] isBlock]} {
            set mterm [[$pin getMTerm] getName]
            regexp {scan_in\[(\d+)\]} $mterm -> block_index
            set net [[$inst findITerm "scan_out\[$block_index\]"] getNet]
            lappend flops "kiln_mip chain $block_index"
            continue
        }
        lappend flops [$inst getName]
        set net [[$inst findITerm QN] getNet]
    }
    check {$end eq "scan_out\[$index\]"} "chain $index ends at $end"

    set clocks {}
    set stage_names {}
    foreach flop $flops {
        if {[string match "kiln_mip chain *" $flop]} {
            lappend clocks clk
            continue
        }
        dict incr chained $flop
        foreach clock [get_property [get_pins $flop/CLK] clocks] {
            lappend clocks [get_name $clock]
        }
    }
    set clocks [lsort -unique $clocks]
    check {[llength $clocks] == 1} "chain $index on one clock ({$clocks}, [llength $flops] flops)"
    if {[llength $flops] > 0} {
        check {![string match *stage1* [lindex $flops end]]} \
            "chain $index does not end on a synchronizer's first stage"
    }
    dict set chain_lengths $index [list [lindex $clocks 0] [llength $flops]]
}

set expected [dict create]
foreach {clock indices} $scan_ports($design) {
    foreach index $indices {
        dict set expected $index $clock
    }
}
if {$design eq "kiln_rmd"} {
    dict set expected 14 clk
    dict set expected 15 clk
}
dict for {index clock} $expected {
    check {[dict exists $chain_lengths $index] && [lindex [dict get $chain_lengths $index] 0] eq $clock} \
        "chain $index present on $clock"
}

set unchained 0
set repeated 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {![dict exists $chained [$inst getName]]} {
            incr unchained
        } elseif {[dict get $chained [$inst getName]] > 1} {
            incr repeated
        }
    }
}
check {$unchained == 0 && $repeated == 0} \
    "every scan flop in one chain ($unchained outside, $repeated repeated)"

set plain 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|ASYNC)} [[$inst getMaster] getName]]} {
        incr plain
    }
}
check {$plain == 0} "no flop without scan ($plain)"

foreach clock {clk reg_clk} {
    set lengths {}
    dict for {index chain} $chain_lengths {
        if {[lindex $chain 0] eq $clock && !($design eq "kiln_rmd" && $index in {14 15})} {
            lappend lengths [lindex $chain 1]
        }
    }
    if {[llength $lengths] > 1} {
        set shortest [tcl::mathfunc::min {*}$lengths]
        set longest  [tcl::mathfunc::max {*}$lengths]
        check {$longest <= 1.05 * $shortest + 2} \
            "chains on $clock balanced ($shortest to $longest flops)"
    }
}

# ----------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------

# Signals and signal pins use M7 at most, M8 and M9 carry only supply,
# and kiln_mip's supply pins are on M7.
set tech [[ord::get_db] getTech]
set m7_level [[$tech findLayer M7] getRoutingLevel]
check {[lindex $signal_layers end] eq "M7"} "flow's top signal layer [lindex $signal_layers end]"
check {[$block getMaxRoutingLayer] <= $m7_level} \
    "database's top routing level [$block getMaxRoutingLayer]"

set high_signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $m7_level} {
                incr high_signal
            }
        }
    }
}
check {$high_signal == 0} "no signal wire above M7 ($high_signal)"

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > $m7_level} {
                check 0 "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
if {$design eq "kiln_mip"} {
    foreach supply {VDD_MIP VSS} {
        set bterm [$block findBTerm $supply]
        set layers {}
        if {$bterm ne "NULL"} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        check {[lsort -unique $layers] eq "M7"} "$supply pins on M7 ([lsort -unique $layers])"
    }
}

# ----------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------

if {$failures > 0} {
    puts "check_floorplan: $design FAILED, $failures misses"
    exit 1
}
puts "check_floorplan: $design passed"
