# ----------------------------------------------------------------
# handoff_timing.tcl  Hand-off netlist, SPEF and SDC timed in sta
# ----------------------------------------------------------------

set level  $::env(HANDOFF_LEVEL)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set folder build/handoff

set netlist $folder/$level/$level.v
set sdc     $folder/$level/${level}_$mode.sdc
set spef    $folder/$level/${level}_$corner.spef
set inputs  [list $netlist $sdc $spef]
if {$level eq "kiln_rmd"} {
    lappend inputs $folder/kiln_mip/kiln_mip_$corner.lib
}
foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        error "missing hand-off file $file"
    }
}

# ----------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------

# Output timing groups in the kit's files (STA-1212)
suppress_msg 1212

# One corner a session, because with several the clock latencies of
# the corners mix.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $nldm/asap7sc7p5t_[format $group $vt $corner]
    }
}

# The SRAMs have a typical view only.
set masters {fakeram7_64x256}
if {$level eq "kiln_rmd"} {
    lappend masters fakeram_256x128 fakeram7_128x64
}
foreach master $masters {
    read_liberty $nldm/$master.lib
}
if {$level eq "kiln_rmd"} {
    read_liberty $folder/kiln_mip/kiln_mip_$corner.lib
}

# ----------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------

read_verilog $netlist
link_design $level

read_spef $spef

source [file join [file dirname [info script]] annotation.tcl]
set loaded [loaded_drivers_without_parasitics]
foreach name [lrange $loaded 0 9] {
    puts "no parasitics: $name"
}

read_sdc $sdc

# ----------------------------------------------------------------
# Figures
# ----------------------------------------------------------------

# No constrained path at all leaves a slack of 1e30, which is no figure.
set line   "handoff_timing level=$level mode=$mode corner=$corner"
set result PASS
foreach {name side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1.0} {
        append line " ${name}_ps=none"
        set result FAIL
    } else {
        append line [format " %s_ps=%.1f" $name [expr {$worst * 1e12}]]
    }
}
if {[llength $loaded] > 0} {
    set result FAIL
}
append line " unannotated_drivers=[llength $loaded]"

# ----------------------------------------------------------------
# Power netlist
# ----------------------------------------------------------------

# Read once, in the functional session at SS. It must hold the same
# instances as the plain netlist, and the taps and decaps besides. Taps
# have no Liberty view and link as black boxes.
if {$mode eq "func" && $corner eq "SS"} {
    set power_netlist $folder/$level/${level}_pg.v
    if {![file isfile $power_netlist] || [file size $power_netlist] == 0} {
        error "missing hand-off file $power_netlist"
    }
    set plain [llength [get_cells -hierarchical *]]
    read_verilog $power_netlist
    link_design $level
    set cells [get_cells -hierarchical *]
    set supply_cells 0
    foreach cell $cells {
        if {[string match TAPCELL* [get_property $cell ref_name]]
            || [string match DECAP* [get_property $cell ref_name]]} {
            incr supply_cells
        }
    }
    if {[llength $cells] - $supply_cells != $plain} {
        puts "power netlist: [llength $cells] instances, $supply_cells taps and decaps, plain netlist $plain"
        set result FAIL
    }
    append line " power_netlist_instances=[llength $cells] taps_decaps=$supply_cells"
}

append line " result=$result"
puts $line
exit [expr {$result ne "PASS"}]
