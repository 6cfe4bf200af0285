# ----------------------------------------------------------------
# flat_setup.tcl  Flat timing session of both levels
# ----------------------------------------------------------------

# Sourced by flat_timing.tcl and clock_skew.tcl in sta, from the root of
# the checkout. One corner is loaded, because with several the clock
# latencies of the corners mix.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Without FLAT_CORNER the calling script drives one sta session for each
# mode and corner, and prints the summary line of each. With references,
# an openroad session of the top alone first finds the port budgets'
# reference registers (flat_reference.tcl).
proc run_sessions {check script modes corners {references 0}} {
    set reports [setting CHECK_REPORTS build/checks_sta]
    file mkdir $reports
    set failures 0
    foreach mode $modes {
        foreach corner $corners {
            set log [file join $reports ${check}_${mode}_$corner.log]
            set ::env(FLAT_MODE)   $mode
            set ::env(FLAT_CORNER) $corner
            set ::env(FLAT_REFERENCES) ""
            set start  [clock seconds]
            if {$references} {
                set reference_log [file join $reports ${check}_${mode}_${corner}_reference.log]
                set pass [file join [file dirname $script] flat_reference.tcl]
                if {[catch {exec openroad -no_init -no_splash -threads 2 -exit $pass >& $reference_log}]} {
                    puts "$check mode=$mode corner=$corner result=ERROR"
                    puts "  the reference pass failed, $reference_log"
                    incr failures
                    continue
                }
                set channel [open $reference_log]
                set pairs {}
                foreach line [split [read $channel] \n] {
                    if {[regexp {^reference (\S+) (\S+)$} $line -> clock pin]} {
                        lappend pairs $clock $pin
                    }
                }
                close $channel
                puts "  reference registers: $pairs"
                set ::env(FLAT_REFERENCES) $pairs
            }
            set status [catch {exec [info nameofexecutable] -no_init -no_splash -threads 2 -exit $script >& $log}]
            set seconds [expr {[clock seconds] - $start}]

            set channel [open $log]
            set lines [split [read $channel] \n]
            close $channel
            set summary [lsearch -all -inline -regexp $lines "^$check mode=$mode corner=$corner .* result=(PASS|FAIL)\$"]
            if {[llength $summary] != 1} {
                set summary [list "$check mode=$mode corner=$corner result=ERROR"]
            }
            puts [lindex $summary 0]
            foreach line [lsearch -all -inline -regexp $lines {^Error}] {
                puts "  $line"
            }
            puts "  $log, $seconds s"
            if {$status != 0 || ![string match "* result=PASS" [lindex $summary 0]]} {
                incr failures
            }
        }
    }
    unset ::env(FLAT_MODE) ::env(FLAT_CORNER) ::env(FLAT_REFERENCES)
    return $failures
}

if {![info exists ::env(FLAT_CORNER)]} {
    return
}

set corner [setting FLAT_CORNER SS]
set mode   [setting FLAT_MODE func]
if {$corner ni {SS FF}} {
    error "FLAT_CORNER is $corner, not SS or FF"
}
if {$mode ni {func func_mip_off shift}} {
    error "FLAT_MODE is $mode, not func, func_mip_off or shift"
}

# ----------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------

set top_netlist [setting KILN_RMD_NETLIST build/kiln_rmd/final/kiln_rmd.v]
set mip_netlist [setting KILN_MIP_NETLIST build/kiln_mip/final/kiln_mip.v]
set top_spef    [setting KILN_RMD_SPEF    build/kiln_rmd/final/kiln_rmd.spef]
set mip_spef    [setting KILN_MIP_SPEF    build/kiln_mip/final/kiln_mip.spef]
set sdc_file    [file join [setting KILN_CONSTRAINTS constraints] kiln_rmd_$mode.sdc]

foreach file [list $top_netlist $mip_netlist $top_spef $mip_spef $sdc_file] {
    if {![file isfile $file] || ![file readable $file]} {
        error "missing input file $file"
    }
}

# ----------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------

set nldm [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM

# Output timing groups in the kit's files (STA-1212)
suppress_msg 1212

foreach vt {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $nldm/asap7sc7p5t_[format $group $vt $corner]
    }
}

# The SRAMs have a typical view only.
foreach master {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $nldm/$master.lib
}

if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
    error "the Liberty time unit is not 1 ps, which the constraints assume"
}

# ----------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------

# No Liberty view of kiln_mip is read, so u_mip links to its netlist.
read_verilog $top_netlist
read_verilog $mip_netlist
link_design -no_black_boxes kiln_rmd

set partition [get_cells -quiet u_mip]
if {[llength $partition] != 1 || ![get_property $partition is_hierarchical]
    || [llength [get_cells -quiet u_mip/*]] == 0} {
    error "u_mip is not linked to the kiln_mip netlist"
}

read_spef $top_spef
read_spef -path u_mip $mip_spef

source [file join [file dirname [info script]] annotation.tcl]
set loaded [loaded_drivers_without_parasitics]
if {[llength $loaded] > 0} {
    puts "Drivers with loads but without full parasitics:"
    foreach name [lrange $loaded 0 19] {
        puts "  $name"
    }
    error "[llength $loaded] drivers with loads lack parasitics in $top_spef or $mip_spef"
}

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------

# Clocks are propagated, and the top's stand-in latency for kiln_mip's
# tree stays out, because the tree is now part of the netlist. The
# functional modes hold scan_en at 0 whatever the flow's setting.
set ::clock_tree_built 1
unset -nocomplain ::env(SCAN_ENABLE_FREE)
set references [setting FLAT_REFERENCES ""]
if {$references ne ""} {
    set ::reference_pin $references
}
read_sdc $sdc_file

# OpenSTA passes no rising edge through an ICG whose SE is held at 1,
# which would leave every gated register untimed in shift. There the
# scan enable's constant goes on the registers' own SE pins instead,
# and the clock gates, with SE free, are timed as enabled.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_selects [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name==SE"]
    if {[llength $scan_selects] == 0} {
        error "no scan flop SE pin found"
    }
    set_case_analysis 1 $scan_selects
}

foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
        error "clock [get_name $clock] is not propagated"
    }
}

# The top's constraints derate only the top's SRAMs. Flat, the weight
# macros inside kiln_mip need the same 10% that kiln_mip's own
# constraints give them, since they also have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

puts [format "flat_setup  corner %s  mode %s  instances %d" \
          $corner $mode [llength [get_cells -hierarchical * -filter "is_hierarchical==0"]]]
