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
# rest, and ungated registers one gate earlier. Each subtree's gate
# moves up to a nearby tree net whose arrival brings its registers onto
# the target, and each ungated leaf gets one more buffer. The target is
# the mean arrival at registers that a gate drives directly, the
# largest group.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

proc pin_arrival {inst pin} {
    return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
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
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [$iterm getMTerm] ne "NULL"
                && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers $inst
            } elseif {[$iterm isInputSignal] && [string match BUF* $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $registers
}

set direct_arrivals {}
set subtree_gates {}
foreach inst $core_gates {
    set net [[$inst findITerm GCLK] getNet]
    if {[lsearch -exact $clock_nets [$net getName]] >= 0} {
        lappend subtree_gates $inst
        continue
    }
    foreach register [registers_below $net] {
        lappend direct_arrivals [pin_arrival $register CLK]
    }
}
set target [mean $direct_arrivals]
puts [format "cts: balancing target %.1f ps over %d gated registers" $target [llength $direct_arrivals]]

# A far tap costs wire, so distance counts 0.2 ps a micron.
foreach gate $subtree_gates {
    set branch [expr {[mean [lmap register [registers_below [[$gate findITerm GCLK] getNet]] {
        pin_arrival $register CLK
    }]] - [pin_arrival $gate CLK]}]
    set wanted [expr {$target - $branch}]
    lassign [pin_location [$gate findITerm CLK]] gate_x gate_y
    set best ""
    set best_cost 1e30
    foreach buffer $tree_buffers {
        lassign [pin_location [$buffer findITerm Y]] x y
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
        set cost [expr {abs([pin_arrival $buffer Y] - $wanted) + 0.2 * $distance}]
        if {$cost < $best_cost} {
            set best $buffer
            set best_cost $cost
        }
    }
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [[$best findITerm Y] getNet]
}

set leaf_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set added 0
foreach leaf $leaves {
    lassign $leaf net x y
    set registers [registers_below $net]
    set arrivals [lmap register $registers {pin_arrival $register CLK}]
    if {[llength $arrivals] == 0 || [mean $arrivals] > $target - 20.0} {
        continue
    }
    set driver [lindex [lmap iterm [$net getITerms] {
        expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}
    }] 0]
    set buffer [odb::dbInst_create $block $leaf_buffer clkbuf_balance_$added]
    set delayed [odb::dbNet_create $block clknet_balance_$added]
    $delayed setSigType CLOCK
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && ([string match SDFH* [$master getName]] || [$master isBlock])} {
            $iterm disconnect
            $iterm connect $delayed
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    set box [$driver getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr added
}
global_connect
puts "cts: $added ungated leaves delayed by one buffer"

