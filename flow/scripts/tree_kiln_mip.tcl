# ----------------------------------------------------------------
# tree_kiln_mip.tcl  Clock tree of kiln_mip, stock builder balanced
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Clock cells
# ----------------------------------------------------------------

# The tree is built of SLVT buffers, which take about a quarter off
# each stage at SS, so that insertion stays inside its budget. The
# wrapper's ICGx1 is too weak to drive a leaf net unbuffered, so a gate
# that drives its registers directly becomes the SLVT x4 cell, which
# keeps their clock slew under 60 ps at TT, and a gate with a subtree
# the SLVT x2 cell.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set root_buffer   BUFx16f_ASAP7_75t_SL
set direct_gate   ICGx4_ASAP7_75t_SL
set subtree_gate  ICGx2_ASAP7_75t_SL
set gated_tree_sinks 16
unset_dont_use [get_lib_cells [concat $clock_buffers $root_buffer $direct_gate $subtree_gate]]

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
        set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
        if {$sinks > $gated_tree_sinks} {
            replace_cell [get_cells [$inst getName]] $subtree_gate
        } else {
            replace_cell [get_cells [$inst getName]] $direct_gate
        }
    }
}

# ----------------------------------------------------------------
# Macro clock pins set aside
# ----------------------------------------------------------------

# The tree builder would put macros on a tree of their own with delay
# chains of its choosing. Their clock pins leave the net while the
# register tree is built and join its nearest leaf afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set iterm [$inst findITerm clk]
    lappend macro_clocks [list $inst [[$iterm getNet] getName]]
    $iterm disconnect
}

# ----------------------------------------------------------------
# Tree
# ----------------------------------------------------------------

# Gates with a few registers drive them directly, one gate delay
# behind the leaves, and only wider gated nets get a subtree.
# Only the gates on clk take part in the balancing below.
set core_net   [[$block findBTerm clk] getNet]
set clock_nets [list [$core_net getName]]
if {[$block findBTerm reg_clk] ne "NULL"} {
    lappend clock_nets [[[$block findBTerm reg_clk] getNet] getName]
}
set core_gates {}
foreach inst $gates {
    if {[[$inst findITerm CLK] getNet] eq $core_net} {
        lappend core_gates $inst
    }
    set net [[$inst findITerm GCLK] getNet]
    if {[llength [$net getITerms]] - 1 > $gated_tree_sinks} {
        lappend clock_nets [$net getName]
    }
}

# The tree builder splits its net list at blanks, so the names, which
# hold escaped brackets, are joined rather than passed as a Tcl list.
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $clock_nets " "] -root_buf $root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -no_insertion_delay -repair_clock_nets -dont_use_dummy_load

# ----------------------------------------------------------------
# Leaves for the macros
# ----------------------------------------------------------------

# A leaf is a net that a tree buffer drives and a register clock pin
# loads. Each macro takes the leaf whose buffer is nearest its pin.
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Only the ungated tree counts: a walk from the clock port through
# buffers, which stops at the clock gates.
set tree_buffers {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend tree_buffers $inst
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}

set leaves {}
foreach inst $tree_buffers {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [list $net {*}[pin_location [$inst findITerm Y]] $iterm]
            break
        }
    }
}

# A leaf takes one macro at most, and its buffer becomes a BUFx12f: with
# two weight macros (25 fF each) on one BUFx8 leaf, the registers beside
# them saw 62.7 ps of clock slew at TT against 60 ps (run r13).
set macro_leaf_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set taken [dict create]
foreach entry $macro_clocks {
    lassign $entry inst net_name
    if {[[$inst getMaster] getName] eq "kiln_mip"} {
        continue
    }
    set iterm [$inst findITerm clk]
    lassign [pin_location $iterm] pin_x pin_y
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf net x y
        if {[dict exists $taken [$net getName]]} {
            continue
        }
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts: no free leaf for the clock of [$inst getName]"
    }
    dict set taken [$best getName] 1
    $iterm connect $best
    set driver [[$best getFirstOutput] getInst]
    if {[[$driver getMaster] getName] in {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}} {
        $driver swapMaster $macro_leaf_buffer
    }
    puts [format "cts: %s clock on %s, %.1f um away" [$inst getName] [$best getName] \
        [expr {$best_distance / $dbu}]]
}

# ----------------------------------------------------------------
# Branch balancing
# ----------------------------------------------------------------

# Gates hang at the leaves of the tree, so registers behind a gate
# with a subtree of its own are clocked about two buffers after the
# rest, and ungated registers one gate earlier. The target is the mean
# arrival at registers that a gate drives directly, the largest group.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc registers_below {net} {
    set registers {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[$master isBlock] || ([string match SDFH* [$master getName]]
                                      && [[$iterm getMTerm] getName] eq "CLK")} {
                lappend registers [$inst getName]/[[$iterm getMTerm] getName]
            } elseif {[string match BUF* [$master getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $registers
}

proc group_mean {registers} {
    return [mean [lmap pin $registers {arrival $pin}]]
}

# A move changes two nets, and only those are estimated again: the
# timer then updates incrementally, where a full update takes about 3 s.
proc refresh {args} {
    foreach net $args {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
}

proc target_arrival {} {
    set registers {}
    foreach inst $::core_gates {
        set net [[$inst findITerm GCLK] getNet]
        if {[lsearch -exact $::clock_nets [$net getName]] < 0} {
            lappend registers {*}[registers_below $net]
        }
    }
    return [list [group_mean $registers] [llength $registers]]
}

# Each tap is tried, not picked from arrivals, since a moved pin's wire
# and the load it adds to a shared net show only once the net is
# estimated again. Picked from arrivals, ten gates hung on one net,
# which slowed every leaf below it, and their registers came last. The
# tap that leaves the block's sinks closest together wins: the score is
# their standard deviation plus half their spread, and a rise of their
# mean counts twice, so that insertion does not grow. The present tap
# and the four whose arrival best fits the branch are tried, at 0.2 ps
# a micron.
set sink_pins [all_registers -clock clk -clock_pins]
set leaf_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]

# Routed, a long tap wire came out far slower than its estimate: 84 ps
# of slew at a bank gate at SS after global routing, against under
# 60 ps here. So the slew at the moved pin is held to 45 ps at this
# stage, and no tap is tried further than 40 um from the pin.
set tap_distance_limit 40.0
set tap_slew_limit     45.0

proc sink_figures {} {
    set times [lmap pin $::sink_pins {get_property $pin arrival_max_rise}]
    set average [mean $times]
    set squares 0.0
    foreach time $times {
        set squares [expr {$squares + ($time - $average) ** 2}]
    }
    return [list $average [expr {sqrt($squares / [llength $times])}] \
                 [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

proc score {} {
    lassign [sink_figures] average deviation spread
    return [expr {$deviation + 0.5 * $spread + 2.0 * max(0.0, $average - $::start_mean)}]
}

proc retap {inst pin registers target} {
    set iterm [$inst findITerm $pin]
    set home  [$iterm getNet]
    set pin_name [$inst getName]/$pin
    lassign [pin_location $iterm] x y

    set wanted [expr {$target - ([group_mean $registers] - [arrival $pin_name])}]
    set scored {}
    foreach buffer $::tree_buffers {
        if {[dict exists $::taken [[[$buffer findITerm Y] getNet] getName]]} {
            continue
        }
        lassign [pin_location [$buffer findITerm Y]] buffer_x buffer_y
        set distance [expr {(abs($buffer_x - $x) + abs($buffer_y - $y)) / double($::dbu)}]
        if {$distance > $::tap_distance_limit} {
            continue
        }
        lappend scored [list [expr {abs([arrival [$buffer getName]/Y] - $wanted) + 0.2 * $distance}] \
                            [[$buffer findITerm Y] getNet]]
    }
    set trials [list $home]
    foreach entry [lsort -real -index 0 $scored] {
        set net [lindex $entry 1]
        if {[llength $trials] == 5} {
            break
        }
        if {[lsearch -exact $trials $net] < 0} {
            lappend trials $net
        }
    }

    set best $home
    set best_score 1e30
    foreach net $trials {
        $iterm disconnect
        $iterm connect $net
        refresh $home $net
        set value [score]
        if {[get_property [get_pins $pin_name] slew_max_rise] > $::tap_slew_limit} {
            set value [expr {$value + 1000.0}]
        }
        if {$value < $best_score} {
            set best $net
            set best_score $value
        }
        $iterm disconnect
        $iterm connect $home
        refresh $home $net
    }
    if {$best ne $home} {
        $iterm disconnect
        $iterm connect $best
        refresh $home $best
    }
    return $best
}

# Subtree gates, and any gate more than 15 um from the driver of its
# clock net, are tapped again in three passes, the largest first,
# since each move loads the nets that the others were tried on. The
# builder clusters a gate's clock pin with sinks up to 50 um apart, and
# one gate left 42 um from its leaf buffer clocked its ten registers
# 40 ps after the rest (final files of run r22).
set far_gate_distance 15.0
set moved_gates {}
foreach inst $core_gates {
    set net [[$inst findITerm GCLK] getNet]
    if {[lsearch -exact $clock_nets [$net getName]] >= 0} {
        lappend moved_gates [list [llength [registers_below $net]] $inst]
        continue
    }
    set clock_pin [$inst findITerm CLK]
    lassign [pin_location $clock_pin] x y
    lassign [pin_location [[$clock_pin getNet] getFirstOutput]] driver_x driver_y
    if {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu) > $far_gate_distance} {
        lappend moved_gates [list [llength [registers_below $net]] $inst]
    }
}
set moved_gates [lmap entry [lsort -integer -decreasing -index 0 $moved_gates] {lindex $entry 1}]

lassign [target_arrival] target count
lassign [sink_figures] start_mean deviation spread
puts [format "cts: balancing target %.1f ps over %d gated registers" $target $count]
puts [format "cts: sinks before balancing: mean %.1f ps, deviation %.1f ps, spread %.1f ps" \
          $start_mean $deviation $spread]
foreach pass {1 2 3} {
    foreach gate $moved_gates {
        set registers [registers_below [[$gate findITerm GCLK] getNet]]
        set tap [retap $gate CLK $registers $target]
        if {$pass == 3} {
            puts [format "cts:   %-60s on %-28s %6.1f ps" [$gate getName] [$tap getName] \
                      [group_mean $registers]]
        }
    }
}

# Ungated leaves more than 10 ps early take one more buffer, tapped the
# same way. Only the registers on the leaf net itself count, because
# earlier buffers may already tap it. A macro stays on its leaf: behind one more buffer its clock
# pin, some 30 um from the leaf, was among the latest sinks and saw
# 67 ps of slew at TT. Leaves with a macro take no other taps.
set added 0
foreach leaf $leaves {
    lassign $leaf net x y
    set registers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend registers [[$iterm getInst] getName]/CLK
        }
    }
    if {[llength $registers] == 0 || [group_mean $registers] > $target - 10.0} {
        continue
    }
    set driver [[$net getFirstOutput] getInst]
    set delayed [odb::dbNet_create $block clknet_balance_$added]
    $delayed setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            $iterm disconnect
            $iterm connect $delayed
        }
    }
    set buffer [odb::dbInst_create $block $leaf_buffer clkbuf_balance_$added]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    set box [$driver getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    refresh $net $delayed
    set tap [retap $buffer A $registers $target]
    puts [format "cts:   %-60s on %-28s %6.1f ps" [$buffer getName] [$tap getName] [group_mean $registers]]
    incr added
}
global_connect
lassign [sink_figures] average deviation spread
puts [format "cts: %d ungated leaves delayed by one buffer" $added]
puts [format "cts: sinks after balancing: mean %.1f ps, deviation %.1f ps, spread %.1f ps" \
          $average $deviation $spread]
