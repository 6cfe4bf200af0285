# ----------------------------------------------------------------
# handoff_harness.tcl  Hand-off LEF and Liberty of a level in a harness
# ----------------------------------------------------------------

set level    $::env(HANDOFF_LEVEL)
set folder   build/handoff/$level
set check    build/handoff/check
set platform $::env(FLOW_HOME)/platforms/asap7
set corners  {SS FF}
file mkdir $check

set inputs [list $folder/$level.lef]
foreach corner $corners {
    lappend inputs $folder/${level}_$corner.lib
}
foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        error "missing hand-off file $file"
    }
}

# ----------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------

# The cell LEF gives the row site only.
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $folder/$level.lef

set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    error "$folder/$level.lef has no macro $level"
}
if {![$master isBlock]} {
    error "macro $level in $folder/$level.lef is not of class BLOCK"
}

set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
    } else {
        dict set signal_pins [$mterm getName] [$mterm getIoType]
    }
}

# ----------------------------------------------------------------
# Harness netlist
# ----------------------------------------------------------------

# One harness port for each pin of the abstract, buses kept whole
set buses {}
dict for {pin direction} $signal_pins {
    set base $pin
    set high -1
    if {[regexp {^(.*)\[(\d+)\]$} $pin -> base bit]} {
        set high $bit
    }
    if {[dict exists $buses $base]} {
        set high [expr {max($high, [lindex [dict get $buses $base] 1])}]
    }
    dict set buses $base [list $direction $high]
}

set harness $check/harness_$level.v
set channel [open $harness w]
puts $channel "// Written by scripts/handoff_harness.tcl from $folder/$level.lef"
puts $channel "module harness_$level ([join [dict keys $buses] {, }]);"
dict for {base shape} $buses {
    lassign $shape direction high
    set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
    puts $channel "  [expr {$direction eq "OUTPUT" ? "output" : "input"}] $range$base;"
}
set connections [lmap base [dict keys $buses] {string cat ".$base" "($base)"}]
puts $channel "  $level u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# ----------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------

define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $folder/${level}_$corner.lib
}

# Each corner's library must give exactly the abstract's pins.
foreach corner $corners {
    set lib_pins {}
    foreach port [get_lib_pins -quiet ${level}_$corner/$level/*] {
        set name [get_full_name $port]
        set name [string range $name [expr {[string last / $name] + 1}] end]
        if {$name in $supply_pins || (![regexp {\[\d+\]$} $name] && [dict exists $buses $name]
                                      && [lindex [dict get $buses $name] 1] >= 0)} {
            continue
        }
        lappend lib_pins $name
    }
    set only_lib {}
    foreach name $lib_pins {
        if {![dict exists $signal_pins $name]} {
            lappend only_lib $name
        }
    }
    set only_lef {}
    foreach name [dict keys $signal_pins] {
        if {$name ni $lib_pins} {
            lappend only_lef $name
        }
    }
    if {[llength $only_lib] || [llength $only_lef]} {
        puts "pins in the $corner Liberty only: [lrange $only_lib 0 19]"
        puts "pins in the LEF only: [lrange $only_lef 0 19]"
        error "LEF and $corner Liberty of $level disagree on [expr {[llength $only_lib] + [llength $only_lef]}] pins"
    }
}

read_verilog $harness
link_design harness_$level

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------

# The block sits 20 um inside the die, so that every harness pin has
# room to reach it around the abstract.
set block  [[ord::get_db_block] findInst u_block]
set margin 20.0
set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 1 1 [expr {$width + 2 * $margin - 1}] [expr {$height + 2 * $margin - 1}]]
source $platform/openRoad/make_tracks.tcl

place_macro -macro_name u_block -location [list $margin $margin] -orientation R0
place_pins -hor_layers M4 -ver_layers M5

set die [[ord::get_db_block] getDieArea]
set box [$block getBBox]
if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
    || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "u_block lies outside the harness die"
}
if {![$block isFixed]} {
    error "u_block is not placed"
}
puts [format "harness: %s placed at (%.3f, %.3f), %.3f x %.3f um, %d signal and %d supply pins" \
    $level [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $width $height \
    [dict size $signal_pins] [llength $supply_pins]]

# Each harness net reaches its block pin through the abstract's own
# pin shapes and obstructions. Global routing stops on any overflow.
set_routing_layers -signal M2-M7
global_route -verbose

# ----------------------------------------------------------------
# Timing
# ----------------------------------------------------------------

# The harness clocks the block as the specification does. Register
# port pins and the register scan chain follow reg_clk. The top's
# resets and isolation control are asynchronous and stay out, while
# kiln_mip's reset comes from the top's synchronizer and is timed.
set asynchronous {}
if {$level eq "kiln_rmd"} {
    set asynchronous {rst_n reg_rst_n pwr_mip_iso_n}
}
create_clock -name clk -period 1000 [get_ports clk]
set clocks clk
if {[llength [get_ports -quiet reg_clk]]} {
    create_clock -name reg_clk -period 10000 [get_ports reg_clk]
    set_clock_groups -asynchronous -group clk -group reg_clk
    lappend clocks reg_clk
}

set timed_inputs  {}
set timed_outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks || $name in $asynchronous} {
        continue
    }
    set clock clk
    if {[string match reg_* $name] || $name in {scan_in[16] scan_out[16]}} {
        set clock reg_clk
    }
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
        lappend timed_inputs $name
    } else {
        set_output_delay 0 -clock $clock $port
        lappend timed_outputs $name
    }
}

# A pin without an arc in this mode, such as a scan pin that scan_en
# holds idle, shows no slack. Those are listed, not failed.
set untimed {}
foreach name [concat $timed_inputs $timed_outputs] {
    set pin [get_pins u_block/$name]
    if {[get_property $pin slack_max] > 1e29 && [get_property $pin slack_min] > 1e29} {
        lappend untimed $name
    }
}
puts "harness: [llength $untimed] pins without an arc: [lrange $untimed 0 39]"

set line   "handoff_harness level=$level"
set result PASS
foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {name side} {setup max hold min} {
        set worst [sta::worst_slack_scene $scene $side]
        if {$worst > 1.0} {
            append line " ${name}_${corner}_ps=none"
            set result FAIL
        } else {
            append line [format " %s_%s_ps=%.1f" $name $corner [expr {$worst * 1e12}]]
        }
    }
}
append line " lef_pins=[dict size $signal_pins] liberty_pins=[llength $lib_pins]"
append line " timed_pins=[expr {[llength $timed_inputs] + [llength $timed_outputs] - [llength $untimed]}]"
append line " untimed_pins=[llength $untimed] result=$result"
puts $line
exit [expr {$result ne "PASS"}]
