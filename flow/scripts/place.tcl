# ----------------------------------------------------------------
# place.tcl  Placement, scan stitching and electrical repair
# ----------------------------------------------------------------

set design $::env(DESIGN)
read_db build/$design/pdn.odb
source [file join [file dirname [info script]] settings.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
file mkdir $build/reports

# CI places the top without repair (PLACE_REPAIR=0), into files of its
# own, so that it can run beside the full stage.
set place_repair [expr {![info exists ::env(PLACE_REPAIR)] || $::env(PLACE_REPAIR)}]
set suffix       [expr {$place_repair ? "" : "_norepair"}]

# Share of a box (x1 y1 x2 y2 in um) that standard cells cover, counting
# each cell's overlap with the box, and outside any macro.
proc report_area_in_box {box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap v $box {expr {round($v * $dbu)}}] x1 y1 x2 y2
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set b [$inst getBBox]
        set w [expr {min([$b xMax], $x2) - max([$b xMin], $x1)}]
        set h [expr {min([$b yMax], $y2) - max([$b yMin], $y1)}]
        if {$w <= 0 || $h <= 0} {
            continue
        }
        if {[[$inst getMaster] isBlock]} {
            set macros [expr {$macros + double($w) * $h}]
        } else {
            set cells [expr {$cells + double($w) * $h}]
        }
    }
    set free [expr {double($x2 - $x1) * ($y2 - $y1) - $macros}]
    puts [format "box {%s}: cells cover %.1f%% of %.1f um2 outside macros" \
        $box [expr {100.0 * $cells / $free}] [expr {$free / ($dbu * $dbu)}]]
}

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------

# A constraint that matches nothing stops the flow.
utl::redirectStringBegin
read_sdc $sdc_file
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
if {[regexp -line {^\[WARNING STA-\d+\].*(not found|matches nothing)} $sdc_messages line]} {
    error "place: $line"
}

# ----------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------

# At the top, 6,744 of the 7,145 violations left after the sixth pass of
# detailed routing lay in one box, x = 100.0 to 114.8 um and y = 70.5 to
# 89.6 um, at kiln_mip's northwest corner (then at 108.0, 72.63), where
# kiln_refgen's logic meets the band north of kiln_mip that every route
# between the top's halves passes (run r12). A partial blockage from
# 12 um west to 14 um east of that corner and 19.4 um north of it holds
# its cells to 40% of the area, leaving tracks to the through routes and
# to the pins of kiln_mip's boundary ports, which stand at 0.15 um pitch
# there. It follows kiln_mip wherever the floorplan puts it. The
# legalizer takes any blockage as a hard one and then finds the taps and
# end caps inside it out of their rows (DPL-0004), so it is removed once
# global placement has spread the cells.
if {$design eq "kiln_rmd"} {
    set mip_box [[$block findInst u_mip] getBBox]
    set corner_x [expr {double([$mip_box xMin]) / $dbu}]
    set corner_y [expr {double([$mip_box yMax]) / $dbu}]
    set congested_corner [list [expr {$corner_x - 12.0}] $corner_y \
        [expr {$corner_x + 14.0}] [expr {$corner_y + 19.4}]]
    create_blockage -region $congested_corner -max_density 40
}

# Nets out of kiln_mip reach their clamps unbuffered, because a buffer
# there would see a floating input while VDD_MIP is off. They are marked
# before global placement, whose timing-driven passes keep the
# resizer's buffers: marked only after it, each of kiln_mip's scan
# outputs got a buffer ahead of its clamp (runs r33 and r38; global
# routing removes any that stands).
if {$design eq "kiln_rmd"} {
    foreach iterm [[$block findInst u_mip] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}

# Without repair (PLACE_REPAIR=0) the placement is not timing-driven,
# because the timing-driven passes run and keep the resizer's repair.
global_placement {*}[expr {$place_repair ? "-timing_driven" : ""}] \
    -density $target_density($design) -pad_left 1 -pad_right 1
if {$design eq "kiln_rmd"} {
    report_area_in_box $congested_corner
    foreach blockage [$block getBlockages] {
        odb::dbBlockage_destroy $blockage
    }
}

# ----------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------

# Flops are grouped by clock, cut into vertical strips of equal count,
# one a chain, and each strip is walked in 10 um bands from south to
# north, alternating direction. A synchronizer's second stage follows
# its first, so no chain ends on a first stage. Synthesis names a
# register after the wire that it drives, so a second stage can carry
# its output port's name (u_reg_reset_sync/rst_n_out, or q in kiln_sync)
# rather than stage2: a first stage's partner is found by connection,
# as the one flop whose D pin its QN reaches through at most two gates
# (an inverter, and the synchronous reset's gate). A first stage
# without exactly one such flop stops the stage.
set band [expr {10.0 * $dbu}]

proc flops_fed_by {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match SDFH* [$master getName]]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
                lappend found [$inst getName]
            }
        } elseif {$depth > 0 && ![$master isBlock] && ![$master isSequential]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[flops_fed_by [$out getNet] [expr {$depth - 1}]]
                }
            }
        }
    }
    return [lsort -unique $found]
}

set flops [dict create]
set second_stages [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set clocks [lsort -unique [lmap clock [get_property [get_pins $name/CLK] clocks] {
        get_name $clock
    }]]
    if {[llength $clocks] != 1} {
        error "place: flop $name has clocks {$clocks}"
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend flops $clocks [list $name $x $y]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match SDFH* [[$inst getMaster] getName]] || ![string match *stage1* $name]} {
        continue
    }
    set seconds [flops_fed_by [[$inst findITerm QN] getNet] 2]
    if {[llength $seconds] != 1} {
        error "place: synchronizer first stage $name feeds [llength $seconds] flops: $seconds"
    }
    dict set second_stages $name [lindex $seconds 0]
}
# Second stages leave the strips, to follow their first stages.
dict for {clock members} $flops {
    dict set flops $clock [lmap flop $members {
        expr {[lindex $flop 0] in [dict values $second_stages] ? [continue] : $flop}
    }]
}

set chain_report [open $build/reports/scan_chains$suffix.txt w]
foreach {clock indices} $scan_ports($design) {
    set members [lsort -integer -index 1 [dict get $flops $clock]]
    set count [llength $indices]
    set total [llength $members]
    for {set k 0} {$k < $count} {incr k} {
        set strip [lrange $members [expr {$k * $total / $count}] \
                                   [expr {($k + 1) * $total / $count - 1}]]
        set keyed {}
        foreach flop $strip {
            lassign $flop name x y
            set row [expr {int($y / $band)}]
            lappend keyed [list $name $row [expr {$row % 2 ? -$x : $x}]]
        }
        set order {}
        foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
            set name [lindex $flop 0]
            lappend order $name
            if {[dict exists $second_stages $name]} {
                lappend order [dict get $second_stages $name]
            }
        }

        set index [lindex $indices $k]
        set previous [[[$block findBTerm "scan_in\[$index\]"] getNet] getName]
        foreach name $order {
            connect_pin $previous $name/SI
            set previous [[[[$block findInst $name] findITerm QN] getNet] getName]
        }
        connect_pin $previous scan_out_buffer_$index/A
        puts $chain_report "chain $index $clock [llength $order] [join $order { }]"
    }
}
close $chain_report

if {$place_repair} {
    write_db $build/place_global.odb
}

# ----------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------

# A macro off the die, turned other than R0 or MY, or over another
# macro stops the flow, and so do unconstrained endpoints.
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MY} || ![$inst isFixed]
        || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "place: macro [$inst getName] is off the die, unfixed or turned [$inst getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin]
            && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            error "place: macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# check_setup lists an endpoint that only a set_max_delay bounds (a
# reset synchronizer's first stage) as unconstrained. It has a slack,
# and sign-off counts it as constrained, so only endpoints without one
# stop the flow here.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks
set setup_messages [utl::redirectStringEnd]
set problems {}
set section ""
foreach line [split $setup_messages "\n"] {
    if {[regexp {^Warning: (.*)} $line -> section] || [string trim $line] eq ""} {
        continue
    }
    set name [string trim $line]
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[string match "*unconstrained endpoints*" $section] && $pin ne ""
        && [get_property $pin slack_max] < 1e29} {
        continue
    }
    lappend problems "$section $name"
}
if {[llength $problems] > 0} {
    puts $setup_messages
    error "place: check_setup is not clean: [lindex $problems 0]"
}

# ----------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------

# CI's placement of the top stops here: the cells are legalized as
# they stand, with no port buffer or repair, and the stage ends.
if {!$place_repair} {
    detailed_placement -max_displacement {1200 150}
    check_placement -verbose
    write_db $build/place$suffix.odb
    exit
}

buffer_ports -buffer_cell $port_buffer

# The resizer leaves a net under case analysis alone, so scan_en, which
# reaches every flop, is freed while the nets are buffered.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Synthesis leaves one tie cell per unit, and repair_design does not
# buffer its net: at the top one TIELOx1 drove 192 pins in kiln_srcmem
# and another 32 in kiln_refgen, whose routed slews reached 379 ps
# against 320 ps (run r17). Each load gets a tie cell of its own beside
# it, which the legalization below puts in a row.
foreach master [lsort -unique [lmap inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    expr {[string match TIE* $name] ? $name : [continue]}
}]] {
    set cell [lindex [get_lib_cells $master] 0]
    set port [lindex [lmap pin [get_lib_pins -of_objects $cell] {
        expr {[get_property $pin direction] eq "output" ? [get_name $pin] : [continue]}
    }] 0]
    repair_tie_fanout -separation 0 [get_name [get_property $cell library]]/$master/$port
}

# ----------------------------------------------------------------
# High-fanout nets
# ----------------------------------------------------------------

# repair_design leaves a compact net of many loads on one strong buffer,
# since its estimate of that net's slew is far below the limit, but the
# routed net is much slower: u_satd/u_source/net5200, 107 loads on a
# BUFx10 in 16.7 x 5.9 um, read 127 ps here, 252 ps at global routing
# and 365 ps routed (run r22). Every data net of more loads than
# fanout_limit is therefore split into clusters of at most half as many
# nearby loads, halving along the longer side of their box, and each
# cluster gets a buffer at its centre. The repair after the split sizes
# the new buffers. The split follows the tie repair, so that no constant
# is buffered.
proc load_clusters {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [load_clusters [lrange $sorted $half end] $limit]]
}

if {[info exists fanout_limit($design)]} {
    set limit $fanout_limit($design)
    set wide_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] found x y
                lappend loads [list [$iterm getName] $x $y]
            }
        }
        if {$driver ne "" && [llength $loads] > $limit
            && [llength [get_property [get_pins [$driver getName]] clocks]] == 0} {
            lappend wide_nets [list [$net getName] $loads]
        }
    }

    set cluster_count 0
    foreach entry $wide_nets {
        lassign $entry name loads
        foreach cluster [load_clusters $loads [expr {$limit / 2}]] {
            set sum_x 0
            set sum_y 0
            foreach load $cluster {
                incr sum_x [lindex $load 1]
                incr sum_y [lindex $load 2]
            }
            set count [llength $cluster]
            set location [list [expr {double($sum_x) / $count / $dbu}] \
                               [expr {double($sum_y) / $count / $dbu}]]
            # Buffers and nets take different prefixes, because each
            # numbers its names on its own and a buffer named like a net
            # is illegal Verilog (23 such names in run r33's top).
            insert_buffer -buffer_cell $fanout_buffer -net [get_nets $name] \
                -load_pins [lmap load $cluster {get_pins [lindex $load 0]}] -location $location \
                -buffer_name fanout_split -net_name fanout_net
            incr cluster_count
        }
    }
    puts "place: [llength $wide_nets] nets split behind $cluster_count buffers"

    estimate_parasitics -placement
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------
# Timing repair and legalization
# ----------------------------------------------------------------

# Timing repair works on the worst functional paths only. The full
# repair comes after the clock tree, where its skew is known.
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -skip_last_gasp

# A long-wire buffer can land over kiln_mip, whose middle lies some
# 60 um from the nearest row, so the legalizer may move that far.
detailed_placement -max_displacement {1200 150}
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
if {$design eq "kiln_rmd"} {
    report_area_in_box $congested_corner
}
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build/reports/place_setup.txt
report_checks -path_delay max -scenes SS -group_path_count 20 -format end \
    > $build/reports/place_setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build/reports/place_electrical.txt

write_db $build/place.odb
