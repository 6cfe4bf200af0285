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
append line " unannotated_drivers=[llength $loaded] result=$result"
puts $line
exit [expr {$result ne "PASS"}]
