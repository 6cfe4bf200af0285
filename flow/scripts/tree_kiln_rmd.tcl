# ----------------------------------------------------------------
# tree_kiln_rmd.tcl  Trunk, balanced distribution and leaves of the top
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Clock cells
# ----------------------------------------------------------------

# Every register passes the same stages: two trunk repeaters, the root
# and three levels of nodes, a tap or a clock gate, and a leaf buffer or
# a clock gate. All are SLVT, which takes about a quarter off each stage
# at SS, and there are as few stages as the loads allow, since each
# costs over 20 ps at SS however light its load.
set trunk_buffer  BUFx24_ASAP7_75t_SL
set node_buffer   BUFx24_ASAP7_75t_SL
set tap_buffer    BUFx16f_ASAP7_75t_SL
set leaf_buffer   BUFx12f_ASAP7_75t_SL
set macro_buffer  BUFx12f_ASAP7_75t_SL
set branch_gate   ICGx4_ASAP7_75t_SL
set leaf_gate     ICGx8DC_ASAP7_75t_SL
set mip_buffers   {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
                   BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
unset_dont_use [get_lib_cells [lsort -unique [concat $trunk_buffer $node_buffer $tap_buffer \
    $leaf_buffer $macro_buffer $branch_gate $leaf_gate $mip_buffers]]]

# Group sizes, in sinks or loads and in microns of width plus height.
# A gate whose registers fit one leaf group drives them itself.
set leaf_sinks     32
set leaf_span      40.0
set gate_span      20.0
set tap_loads      16
set tap_span       60.0
set node_loads     5
set trunk_step     150.0

# ----------------------------------------------------------------
# Locations
# ----------------------------------------------------------------

# Pin positions in microns, the cell's origin for a pin without shapes
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

proc located {iterms} {
    return [lmap iterm $iterms {list $iterm {*}[pin_location $iterm]}]
}

proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Recursive bisection at the median of the longer side, until a group
# holds few enough items in a small enough box.
proc split_by_location {items max_count max_span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $max_count && $width + $height <= $max_span} {
        return [list $items]
    }
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
                   [split_by_location [lrange $sorted $half end] $max_count $max_span]]
}

# A buffer that would land on a macro goes to the macro's nearest edge,
# and every buffer stays inside the core.
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
    expr {$value / double($dbu)}
}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / double($dbu) - 1.0}] [expr {[$box yMin] / double($dbu) - 1.0}] \
                                  [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMax] / double($dbu) + 1.0}]]
    }
}

proc clear_of_macros {x y} {
    lassign $::core_box core_x0 core_y0 core_x1 core_y1
    set x [expr {min(max($x, $core_x0 + 1.0), $core_x1 - 1.0)}]
    set y [expr {min(max($y, $core_y0 + 1.0), $core_y1 - 1.0)}]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
            continue
        }
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        foreach move [lsort -real -index 0 $moves] {
            lassign $move -> new_x new_y
            if {$new_x > $core_x0 && $new_x < $core_x1 && $new_y > $core_y0 && $new_y < $core_y1} {
                set x $new_x
                set y $new_y
                break
            }
        }
    }
    return [list $x $y]
}

# ----------------------------------------------------------------
# Buffers and nets
# ----------------------------------------------------------------

# A new buffer drives a new net, which takes over the given loads. Its
# input joins the driving net once that exists.
proc add_driver {master name x y loads} {
    lassign [clear_of_macros $x $y] x y
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $::block $cell $name]
    $inst setLocation [expr {round($x * $::dbu - [$cell getWidth] / 2.0)}] \
                      [expr {round($y * $::dbu - [$cell getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block clknet_[string range $name 7 end]]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return [list [$inst findITerm A] $x $y]
}

proc input_of {inst} {
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK]
    }
    return $iterm
}

# ----------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------

# The core clock's loads are registers, clock gates, the six SRAMs and
# kiln_mip. The SRAMs hang on the register tree as sinks of their own,
# and kiln_mip gets a branch of the trunk.
set clock_port [$block findBTerm clk]
set core_net   [$clock_port getNet]
set free_sinks {}
set macro_pins {}
set gates      {}
foreach iterm [$core_net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        if {$master ne "kiln_mip"} {
            lappend macro_pins $iterm
        }
    } elseif {[string match ICG* $master]} {
        lappend gates $inst
    } elseif {[string match SDFH* $master]} {
        lappend free_sinks $iterm
    } else {
        error "cts: unexpected clock load [$inst getName] ($master)"
    }
}
set mip_pin [[$block findInst u_mip] findITerm clk]
$mip_pin disconnect

# ----------------------------------------------------------------
# Register port clock
# ----------------------------------------------------------------

# reg_clk has one small region and only needs a legal tree.
repair_clock_inverters
clock_tree_synthesis -clk_nets [[[$block findBTerm reg_clk] getNet] getName] \
    -root_buf $tap_buffer -buf_list [list $leaf_buffer $tap_buffer] \
    -sink_clustering_enable -dont_use_dummy_load

# ----------------------------------------------------------------
# Leaves
# ----------------------------------------------------------------

proc gate_sinks {gate} {
    set sinks {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                error "cts: gate [$gate getName] drives [[$iterm getInst] getName]"
            }
            lappend sinks $iterm
        }
    }
    return $sinks
}

# A gate whose registers are few and close together, and close to the
# gate itself, stands at the leaf level and drives them directly. Any
# other gate stands at the tap level and drives one leaf buffer for each
# group of its registers, so its registers pass as many stages as
# ungated ones. The placer can leave a gate 25 um from its registers
# (u_regs/g_part), which read 79 ps of clock slew at TT after global
# routing when such a gate drove them itself (run r25).
set leaf_count   0
set leaf_gate_pins   {}
set branch_gate_pins {}
set leaf_level   {}
set branch_level {}
set branch_gates 0
set cloned_gates 0
foreach gate $gates {
    set output [$gate findITerm GCLK]
    set groups [split_by_location [located [concat $output [gate_sinks $gate]]] [expr {$leaf_sinks + 1}] $gate_span]
    if {[llength $groups] == 1} {
        replace_cell [get_cells [$gate getName]] $leaf_gate
        lappend leaf_gate_pins [$gate getName]/CLK
        lappend leaf_level [list [input_of $gate] {*}[pin_location [input_of $gate]]]
        continue
    }
    replace_cell [get_cells [$gate getName]] $branch_gate
    set gated_net [[$gate findITerm GCLK] getNet]
    set leaves {}
    foreach group [split_by_location [located [gate_sinks $gate]] $leaf_sinks $leaf_span] {
        set leaf [add_driver $leaf_buffer clkbuf_leaf_$leaf_count {*}[centroid $group] \
                      [lmap item $group {lindex $item 0}]]
        [lindex $leaf 0] connect $gated_net
        lappend leaves $leaf
        incr leaf_count
    }
    # A gate whose leaves lie further apart than a tap's group is cloned
    # by location: the gate moves to the centre of its first cluster of
    # leaves, and each other cluster gets a copy of the gate at its own
    # centre, on the same enable, scan enable and clock. The placer can
    # scatter one gate's registers over 110 um (u_refgen's store groups),
    # where the gate's own stage took 128 ps at the tree's estimate
    # against 35 for a tap (run r40).
    set clusters [split_by_location $leaves $tap_loads $tap_span]
    foreach cluster $clusters index [lsearch -all $clusters *] {
        lassign [clear_of_macros {*}[centroid $cluster]] x y
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone$index]
            foreach pin {CLK ENA SE} {
                set net [[$gate findITerm $pin] getNet]
                if {$net ne "NULL"} {
                    [$copy findITerm $pin] connect $net
                }
            }
            set copy_net [odb::dbNet_create $block [$gated_net getName]_clone$index]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach leaf $cluster {
                [lindex $leaf 0] disconnect
                [lindex $leaf 0] connect $copy_net
            }
            incr cloned_gates
        }
        set master [$copy getMaster]
        $copy setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
                          [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
        $copy setPlacementStatus PLACED
        lappend branch_gate_pins [$copy getName]/CLK
        lappend branch_level [list [input_of $copy] {*}[pin_location [input_of $copy]]]
        incr branch_gates
    }
}
set gated_leaves $leaf_count

foreach group [split_by_location [located $free_sinks] $leaf_sinks $leaf_span] {
    lappend leaf_level [add_driver $leaf_buffer clkbuf_leaf_$leaf_count {*}[centroid $group] \
                            [lmap item $group {lindex $item 0}]]
    incr leaf_count
}

# An SRAM clock pin (about 25 fF) takes a leaf of its own beside it.
foreach iterm $macro_pins {
    lappend leaf_level [add_driver $macro_buffer clkbuf_leaf_$leaf_count {*}[pin_location $iterm] \
                            [list $iterm]]
    incr leaf_count
}
puts [format "cts: %d leaf buffers (%d behind gates), %d gates at the leaf level, %d at the tap level (%d of them clones)" \
          $leaf_count $gated_leaves [expr {[llength $gates] - $branch_gates + $cloned_gates}] $branch_gates $cloned_gates]

# ----------------------------------------------------------------
# Taps
# ----------------------------------------------------------------

# Ungated leaves and leaf-level gates are grouped under taps, which
# stand at the level of the other clock gates.
set tap_count 0
foreach group [split_by_location $leaf_level $tap_loads $tap_span] {
    lappend branch_level [add_driver $tap_buffer clkbuf_tap_$tap_count {*}[centroid $group] \
                              [lmap item $group {lindex $item 0}]]
    incr tap_count
}
puts "cts: $tap_count taps and $branch_gates gates at the tap level"

# ----------------------------------------------------------------
# Distribution
# ----------------------------------------------------------------

# The tap level is quartered two by two, halves at the median across
# the longer side and each half at the median across the other, down
# to groups small enough for one node. A node stands at the centre of
# what it drives, so every branch of a level has the same number of
# stages and wire of about the same length.
set tree_nets {}
proc halves {items axis} {
    set sorted [lsort -real -index $axis $items]
    set half   [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc build_node {items levels name} {
    if {$levels > 0} {
        set xs [lmap item $items {lindex $item 1}]
        set ys [lmap item $items {lindex $item 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set children {}
        set index 0
        foreach half [halves $items $axis] {
            foreach quarter [halves $half [expr {3 - $axis}]] {
                lappend children {*}[build_node $quarter [expr {$levels - 1}] $name$index]
                incr index
            }
        }
        set groups [list $children]
    } else {
        set groups [split_by_location $items [llength $items] $::node_span]
    }
    set nodes {}
    set index 0
    foreach group $groups {
        set suffix [expr {$index == 0 ? "" : "_$index"}]
        set node [add_driver $::node_buffer clkbuf_node$name$suffix {*}[centroid $group] \
                      [lmap item $group {lindex $item 0}]]
        lappend ::tree_nets [[[[lindex $node 0] getInst] findITerm Y] getNet]
        lappend nodes $node
        incr index
    }
    return $nodes
}

# A median cut can leave a lowest node with loads on both sides of
# kiln_mip, 150 um apart, which no buffer size brings under the slew
# bound (run r48). Such a group gets a node for each part within
# node_span.
set node_span 60.0
set levels [expr {max(0, round(log([llength $branch_level] / double($node_loads)) / log(4)))}]
lassign [lindex [build_node $branch_level $levels ""] 0] root_input root_x root_y
set node_count [llength [lsearch -all -regexp [lmap inst [$block getInsts] {$inst getName}] \
                    "^clkbuf_node\[0-3\]{$levels}(_\[0-9\]+)?\$"]]
puts [format "cts: %d nodes at the lowest level, root at %.1f %.1f um" $node_count $root_x $root_y]

# ----------------------------------------------------------------
# Lowest nodes on a nearer parent
# ----------------------------------------------------------------

proc cells_named {pattern} {
    return [lmap inst [$::block getInsts] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
}

proc level_nodes {depth} {
    set digits [string repeat {[0-3]} $depth]
    return [concat [cells_named clkbuf_node$digits] [cells_named clkbuf_node${digits}_*]]
}

proc cell_centre {inst} {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    return [list [expr {($x + [$master getWidth] / 2.0) / $::dbu}] \
                 [expr {($y + [$master getHeight] / 2.0) / $::dbu}]]
}

proc input_loads {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# The median cuts group by count, so a lowest node can fall to a parent
# whose other loads lie across kiln_mip: clkbuf_node2030's one tap stood
# west of kiln_mip and its parent, clkbuf_node203, east of it, and the
# tap's registers were the top's latest by 18 ps, routed (run r48). A
# lowest node hangs instead on the nearest node of its parent's level
# where that lies node_reach nearer, which keeps the stages of every
# branch equal. Each node then moves to the centre of what it drives,
# from the lowest level up.
set node_reach 30.0
set reparented 0
if {$levels > 0} {
    set parents [level_nodes [expr {$levels - 1}]]
    foreach node [level_nodes $levels] {
        set input  [$node findITerm A]
        set parent [[[$input getNet] getFirstOutput] getInst]
        if {[llength [input_loads $parent]] < 2} {
            continue
        }
        set point   [centroid [located [input_loads $node]]]
        set current [distance [cell_centre $parent] $point]
        set best $parent
        set best_distance $current
        foreach other $parents {
            set other_distance [distance [cell_centre $other] $point]
            if {$other_distance < $best_distance} {
                set best $other
                set best_distance $other_distance
            }
        }
        if {$best ne $parent && $best_distance < $current - $node_reach} {
            $input disconnect
            $input connect [[$best findITerm Y] getNet]
            puts [format "cts: %-20s from %-18s (%5.1f um) to %-18s (%5.1f um)" [$node getName] \
                      [$parent getName] $current [$best getName] $best_distance]
            incr reparented
        }
    }
    for {set depth [expr {$levels - 1}]} {$depth >= 0} {incr depth -1} {
        foreach node [level_nodes $depth] {
            lassign [clear_of_macros {*}[centroid [located [input_loads $node]]]] x y
            set master [$node getMaster]
            $node setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
                              [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
        }
    }
    lassign [cell_centre [$root_input getInst]] root_x root_y
}
puts "cts: $reparented lowest nodes moved to a nearer parent"

# ----------------------------------------------------------------
# Long input wires
# ----------------------------------------------------------------

# A node stands at the centre of what it drives, so the wire from its
# parent lies on the parent's net. Where a node's loads lie far from
# its siblings' (a split part, or a median cut that takes in both sides
# of kiln_mip), that wire is long: clkbuf_node2030 stood 139 um from its
# parent, and, routed round kiln_mip, its input read 145 ps of slew at
# SS, which put its 100 registers 18 ps after any other of the top's
# (run r48). From the root down, a node whose parent lies further from
# it than node_reach beyond its own furthest load moves toward its
# parent until the two wires are equally long, so that each wire of
# the distribution is of the order of its driver's reach and the sizing
# below judges both. A point inside a macro goes to the macro's nearest
# edge, round which the router leads the wire.
set relocated 0

proc load_reach {inst point} {
    set reach 0.0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set reach [expr {max($reach, [distance $point [pin_location $iterm]])}]
        }
    }
    return $reach
}

proc relocate_far_nodes {parent} {
    set from [cell_centre $parent]
    foreach iterm [[[$parent findITerm Y] getNet] getITerms] {
        set child [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match clkbuf_node* [$child getName]]} {
            continue
        }
        set point [cell_centre $child]
        set wire  [distance $from $point]
        set reach [load_reach $child $point]
        if {$wire > $reach + $::node_reach} {
            set fraction [expr {($wire - $reach) / (2.0 * $wire)}]
            lassign $point x y
            lassign [clear_of_macros [expr {$x + $fraction * ([lindex $from 0] - $x)}] \
                                     [expr {$y + $fraction * ([lindex $from 1] - $y)}]] x y
            set master [$child getMaster]
            $child setLocation [expr {round($x * $::dbu - [$master getWidth] / 2.0)}] \
                               [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
            puts [format "cts: %-20s moved toward %-18s input wire %5.1f um, reach %5.1f um, now %5.1f and %5.1f um" \
                      [$child getName] [$parent getName] $wire $reach [distance $from [list $x $y]] \
                      [load_reach $child [list $x $y]]]
            incr ::relocated
        }
        relocate_far_nodes $child
    }
}

relocate_far_nodes [$root_input getInst]
puts "cts: $relocated nodes moved toward their parents"

# ----------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------

# From the clock pin at the southwest corner the trunk runs north, then
# east to the root, with a repeater every trunk_step. Walking back from
# the root, each repeater drives the one after it.
proc point_along {start corner end length} {
    set first [distance $start $corner]
    if {$length <= $first} {
        set fraction [expr {$first > 0 ? $length / $first : 0.0}]
        set a $start
        set b $corner
    } else {
        set second [distance $corner $end]
        set fraction [expr {$second > 0 ? ($length - $first) / $second : 0.0}]
        set a $corner
        set b $end
    }
    return [list [expr {[lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0])}] \
                 [expr {[lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1])}]]
}

set port_box    [$clock_port getBBox]
set port_point  [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] \
                      [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]]
set root_point  [list $root_x $root_y]
set trunk_start [list [lindex $port_point 0] [expr {[lindex $port_point 1] + 1.0}]]
set corner      [list [lindex $port_point 0] $root_y]
set trunk_length [expr {[distance $trunk_start $corner] + [distance $corner $root_point]}]
set repeaters   [expr {max(1, int(ceil($trunk_length / $trunk_step)))}]

set trunk {}
set load $root_input
for {set index [expr {$repeaters - 1}]} {$index >= 0} {incr index -1} {
    set point [point_along $trunk_start $corner $root_point [expr {$index * $trunk_length / $repeaters}]]
    set repeater [add_driver $trunk_buffer clkbuf_trunk_$index {*}$point [list $load]]
    set load [lindex $repeater 0]
    set trunk [linsert $trunk 0 $repeater]
    lappend tree_nets [[[$load getInst] findITerm Y] getNet]
}
$load connect $core_net
puts [format "cts: trunk of %d repeaters over %.1f um" $repeaters $trunk_length]

# ----------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------

global_connect
detailed_placement

# read_sdc adds to what an earlier read set, so the ideal latency that
# the constraints give kiln_mip's clock pin before the tree exists would
# stay and hide the branch's real arrival from every later step (run
# r17). It goes once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
unset_clock_latency [get_pins u_mip/clk]
estimate_parasitics -placement

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

set gated_pins {}
set free_pins  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    if {![string match clkbuf_leaf_* [$driver getName]]} {
        continue
    }
    set branch [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    if {[string match ICG* [[$branch getMaster] getName]]} {
        lappend gated_pins [$inst getName]/CLK
    } else {
        lappend free_pins [$inst getName]/CLK
    }
}

# ----------------------------------------------------------------
# Sizing
# ----------------------------------------------------------------

# Wire below a node grows with the spread of what it drives, so the
# branches of one level do not arrive together. From the top level
# down, each cell takes the size that brings the mean arrival at its
# registers nearest the median of its level. This moves no cell in the
# tree and adds no stage.
#
# A size is allowed only where the slew at the clock pins that the cell
# drives and at the registers below it stays within sizing_slew, read
# at SS on the placement estimate. Routed and read at TT, as sign-off
# reads the clock pin limit of 60 ps, the top's clock pins had up to
# 1.02 times the tree stage's SS estimate over nets estimated at 45 to
# 55 ps, and 0.97 times on a leaf of 22 registers estimated at 65.8 ps,
# which read 63.97 ps (run r45). With 70 ps allowed, and only the
# registers read, that leaf kept a BUFx4, and distribution nodes of
# BUFx4 drove clock gates' pins at up to 92.5 ps SS (67.5 ps routed at
# TT). 55 ps keeps the routed pins near 56 ps at TT.
#
# Leaves are held to 52 ps. A leaf fed over a clock gate's long net
# has a slow input edge, and one such BUFx6f read 60.7 ps routed at TT
# against 54.9 ps estimated, 1.10 times (run r47).
set buffer_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
                  BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set gate_sizes   {ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL
                  ICGx8DC_ASAP7_75t_SL}
set sizing_slew  55.0
set leaf_slew    52.0
unset_dont_use [get_lib_cells [concat $buffer_sizes $gate_sizes]]

proc registers_below {inst} {
    set registers {}
    set pending [list $inst]
    while {[llength $pending] > 0} {
        set pending [lassign $pending cell]
        set output [$cell findITerm Y]
        if {$output eq "NULL"} {
            set output [$cell findITerm GCLK]
        }
        foreach iterm [[$output getNet] getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match SDFH* [[$load getMaster] getName]] || [[$load getMaster] isBlock]} {
                lappend registers [$load getName]/[[$iterm getMTerm] getName]
            } else {
                lappend pending $load
            }
        }
    }
    return $registers
}

# A master swap drops the estimate of every net on the cell, so those
# nets are estimated again before timing is read.
proc refresh_parasitics {cells} {
    set names {}
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set names [$net getName] 1
            }
        }
    }
    foreach name [dict keys $names] {
        est::estimate_parasitic_net [sta::find_net $name]
    }
    sta::delays_invalid
}

# The clock pins of registers, clock gates and macros on a cell's own
# output net (load_pins), and the inputs of the tree's own buffers on
# it (tree_pins). The buffers' inputs have a bound of their own,
# tree_slew, looser than the clock pins': held to the clock pins' 55 ps,
# they left the sizer too few sizes, and the spread of mean arrivals at
# the leaf level rose from 78.7 to 111.7 ps at the tree stage, on run
# r45's placement. Left unbounded, a distribution node's slow input
# edge put its registers 18 ps after the rest, routed (run r48).
set tree_slew 80.0

proc output_pins {inst tree} {
    set output [$inst findITerm Y]
    if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
    }
    set pins {}
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]] == $tree} {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}

proc load_pins {inst} {
    return [output_pins $inst 0]
}

proc tree_pins {inst} {
    return [output_pins $inst 1]
}

proc worst_slew {pins} {
    return [tcl::mathfunc::max 0.0 {*}[lmap pin $pins {get_property [get_pins $pin] slew_max_rise}]]
}

# Mean arrival at the registers, and the worst slew there and at the
# cell's own loads
proc register_figures {registers {loads {}}} {
    return [list [mean [lmap pin $registers {arrival $pin}]] [worst_slew [concat $registers $loads]]]
}

# Every cell of a level is tried at each size together, once for each
# size, and then takes its best.
proc size_level {label cells bound} {
    set registers [lmap inst $cells {registers_below $inst}]
    set loads     [lmap inst $cells {load_pins $inst}]
    set inputs    [lmap inst $cells {tree_pins $inst}]
    set originals [lmap inst $cells {$inst getMaster}]
    set means [lmap pins $registers {lindex [register_figures $pins] 0}]
    set target [lindex [lsort -real $means] [expr {[llength $means] / 2}]]
    set spread_before [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]

    set trials [lmap inst $cells {list}]
    for {set size 0} {$size < [llength $::buffer_sizes]} {incr size} {
        foreach inst $cells {
            set sizes [expr {[$inst findITerm GCLK] eq "NULL" ? $::buffer_sizes : $::gate_sizes}]
            if {$size < [llength $sizes]} {
                $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size]]
            }
        }
        refresh_parasitics $cells
        set trials [lmap inst $cells pins $registers own $loads tree $inputs trial $trials {
            concat $trial [list [list [$inst getMaster] {*}[register_figures $pins $own] [worst_slew $tree]]]
        }]
    }

    foreach inst $cells original $originals trial $trials {
        set best $original
        set best_error 1e30
        foreach entry $trial {
            lassign $entry master value slew tree_slew
            if {$slew <= $bound && $tree_slew <= $::tree_slew && abs($value - $target) < $best_error} {
                set best $master
                set best_error [expr {abs($value - $target)}]
            }
        }
        $inst swapMaster $best
    }
    refresh_parasitics $cells
    set means [lmap pins $registers {lindex [register_figures $pins] 0}]
    puts [format "cts: %-18s %5d cells, spread of mean arrivals %5.1f ps before sizing, %5.1f after" \
              $label [llength $cells] $spread_before \
              [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
}

for {set depth 1} {$depth <= $levels} {incr depth} {
    size_level "distribution $depth" [level_nodes $depth] $sizing_slew
}
size_level "tap level" [concat [cells_named clkbuf_tap_*] \
    [lmap pin $branch_gate_pins {$block findInst [string range $pin 0 end-4]}]] $sizing_slew
size_level "leaf level" [concat [cells_named clkbuf_leaf_*] \
    [lmap pin $leaf_gate_pins {$block findInst [string range $pin 0 end-4]}]] $leaf_slew

# Each level was sized with the sizes below it still to come, which
# change its loads. From the leaves up, a cell whose clock pins read
# over its level's bound steps up a size until they don't, or it is the
# largest.
proc repair_slew {label cells bound} {
    set steps 0
    set worst 0.0
    set worst_tree 0.0
    foreach inst $cells {
        set sizes [expr {[$inst findITerm GCLK] eq "NULL" ? $::buffer_sizes : $::gate_sizes}]
        set pins  [load_pins $inst]
        set tree  [tree_pins $inst]
        while {[worst_slew $pins] > $bound || [worst_slew $tree] > $::tree_slew} {
            set index [lsearch -exact $sizes [[$inst getMaster] getName]]
            if {$index < 0 || $index == [llength $sizes] - 1} {
                break
            }
            $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [incr index]]]
            refresh_parasitics [list $inst]
            incr steps
        }
        set worst [expr {max($worst, [worst_slew $pins])}]
        set worst_tree [expr {max($worst_tree, [worst_slew $tree])}]
    }
    puts [format "cts: %-18s %5d cells, %3d size steps for slew, worst slew at their clock pins %5.1f ps, at the tree's inputs %5.1f ps" \
              $label [llength $cells] $steps $worst $worst_tree]
}

repair_slew "leaf level" [concat [cells_named clkbuf_leaf_*] \
    [lmap pin $leaf_gate_pins {$block findInst [string range $pin 0 end-4]}]] $leaf_slew
repair_slew "tap level" [concat [cells_named clkbuf_tap_*] \
    [lmap pin $branch_gate_pins {$block findInst [string range $pin 0 end-4]}]] $sizing_slew
for {set depth $levels} {$depth >= 0} {incr depth -1} {
    repair_slew "distribution $depth" [level_nodes $depth] $sizing_slew
}

set mean_arrival [mean [lmap pin [concat $gated_pins $free_pins] {arrival $pin}]]

# ----------------------------------------------------------------
# Branch to kiln_mip
# ----------------------------------------------------------------

# kiln_mip's own tree takes mip_insertion from its pin to its registers
# (the views step measures it). Its pin on the west edge is fed by a
# branch that leaves the trunk, or the root's net, where the arrival
# plus the branch's own stages at the trunk's delay a stage reaches the
# pin that much before the mean arrival at the top's registers. The
# root's loads all share the branch's extra load, so it skews nothing.
#
# kiln_mip's registers reach 54 ps past their mean but only 31 ps before
# it (its final files, run r22), and its early views read 6.5 ps under
# the final ones. Its mean is therefore aimed mip_lead before the top's,
# which keeps its latest registers near the top's latest.
source $mip_views/kiln_mip_insertion.tcl
set mip_lead   25.0
set mip_target [expr {$mean_arrival - $mip_insertion - $mip_lead}]
set first_output [[lindex $trunk 0 0] getInst]
set last_output  [[lindex $trunk end 0] getInst]
set stage_delay [expr {[llength $trunk] > 1 ?
    ([arrival [$last_output getName]/Y] - [arrival [$first_output getName]/Y]) / ([llength $trunk] - 1) : 25.0}]

lassign [pin_location $mip_pin] pin_x pin_y
set mip_point [list [expr {$pin_x - 2.0}] $pin_y]
set best ""
set best_error 1e30
foreach repeater [concat $trunk [list [list $root_input]]] {
    set inst [[lindex $repeater 0] getInst]
    set start [pin_location [$inst findITerm Y]]
    set length [distance $start $mip_point]
    set stages [expr {max(1, int(ceil($length / $trunk_step)))}]
    set estimate [expr {[arrival [$inst getName]/Y] + $stages * $stage_delay}]
    if {abs($estimate - $mip_target) < $best_error} {
        set best_error [expr {abs($estimate - $mip_target)}]
        set best [list $inst $start $length $stages]
    }
}
lassign $best source start length stages

set corner [list [lindex $start 0] $pin_y]
set load $mip_pin
for {set index $stages} {$index >= 1} {incr index -1} {
    set point [point_along $start $corner $mip_point [expr {$index * $length / $stages}]]
    set repeater [add_driver $trunk_buffer clkbuf_mip_$index {*}$point [list $load]]
    set load [lindex $repeater 0]
    lappend tree_nets [[[$load getInst] findITerm Y] getNet]
}
$load connect [[$source findITerm Y] getNet]
global_connect
detailed_placement
estimate_parasitics -placement

# The buffer beside the pin is sized to bring the pin onto the target.
set mip_tap [$block findInst clkbuf_mip_$stages]
set best ""
set best_error 1e30
foreach master $mip_buffers {
    $mip_tap swapMaster [[ord::get_db] findMaster $master]
    refresh_parasitics [list $mip_tap]
    set error [expr {abs([arrival u_mip/clk] - $mip_target)}]
    if {$error < $best_error} {
        set best $master
        set best_error $error
    }
}
$mip_tap swapMaster [[ord::get_db] findMaster $best]
refresh_parasitics [list $mip_tap]
puts [format "cts: kiln_mip branch from %s, %d stages over %.1f um, %s beside the pin" \
          [$source getName] $stages $length $best]
puts [format "cts: kiln_mip pin at %.1f ps against %.1f ps (mean register arrival %.1f less %.1f and %.1f)" \
          [arrival u_mip/clk] $mip_target $mean_arrival $mip_insertion $mip_lead]

# ----------------------------------------------------------------
# Levels
# ----------------------------------------------------------------

proc level_summary {label pins} {
    set values [lmap pin $pins {arrival $pin}]
    puts [format "cts: %-24s %6d pins  min %6.1f  mean %6.1f  max %6.1f ps" $label [llength $values] \
              [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}

proc input_pins {pattern} {
    return [lmap pin [get_pins $pattern] {get_full_name $pin}]
}

level_summary "trunk end"              [list clkbuf_node/A]
level_summary "nodes"                  [input_pins clkbuf_node?*/A]
level_summary "taps"                   [input_pins clkbuf_tap_*/A]
level_summary "tap-level gates"        $branch_gate_pins
level_summary "leaf-level gates"       $leaf_gate_pins
level_summary "leaf buffers"           [input_pins clkbuf_leaf_*/A]
level_summary "gated registers"        $gated_pins
level_summary "ungated registers"      $free_pins
level_summary "SRAM clock pins"        [lmap iterm $macro_pins {expr {"[[$iterm getInst] getName]/clk"}}]
level_summary "kiln_mip clock pin"     [list u_mip/clk]

# ----------------------------------------------------------------
# Routing rule
# ----------------------------------------------------------------

# Trunk and distribution nets are routed at double spacing, which
# halves their coupling. At double width as well, their wires and via
# pads on M4 and M5 merged into shapes that were not rectangles, and the
# router's count stalled at 184 violations after 17 passes, 168 of them
# Rect Only on these nets (run r30).
create_ndr -name clock_spacing -spacing {M2:M7 *2}
foreach net $tree_nets {
    assign_ndr -ndr clock_spacing -net [$net getName]
}
puts "cts: [llength $tree_nets] trunk and distribution nets on the double rule"

# ----------------------------------------------------------------
# Scan enable of the gate copies
# ----------------------------------------------------------------

# Each clock gate copy joins its gate's scan enable branch, which the
# placement's repair buffered for the original gate alone. The resizer
# leaves a net under case analysis alone, so scan_en is freed while the
# nets are buffered again: without this the copies' SE pins read up to
# 1.07 ns of slew at sign-off (run r48).
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
