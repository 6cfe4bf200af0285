# ----------------------------------------------------------------
# grt.tcl  Global routing, repair and antennas
# ----------------------------------------------------------------

set design $::env(DESIGN)
read_db build/$design/cts.odb
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] hold_chains.tcl]

file mkdir $build/reports
set ::clock_tree_built 1
read_sdc $sdc_file

# ----------------------------------------------------------------
# kiln_mip's outputs
# ----------------------------------------------------------------

# Nets out of kiln_mip reach their clamps unbuffered, because a buffer
# there sees a floating input while VDD_MIP is off. The top's
# timing-driven global placement keeps the resizer's buffers, and it put
# one on each of kiln_mip's scan outputs before placement marked those
# nets dont-touch (u_scan_clamp/place9093 and place9094 in run r33,
# which the clamp check failed on its final files). Placement now marks
# them before global placement; any buffer that still stands between a
# kiln_mip output and its load is removed here, before global routing.
if {$design eq "kiln_rmd"} {
    set block [ord::get_db_block]
    set mip_outputs {}
    set mip_buffers {}
    foreach iterm [[$block findInst u_mip] getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        lappend mip_outputs $net
        foreach load [$net getITerms] {
            set inst [$load getInst]
            if {$inst ne [$iterm getInst] && [get_property [get_lib_cells -of_objects \
                    [get_cells [$inst getName]]] is_buffer]} {
                lappend mip_buffers [$inst getName]
            }
        }
    }
    if {[llength $mip_buffers] > 0} {
        foreach net $mip_outputs {
            $net setDoNotTouch 0
        }
        remove_buffers {*}$mip_buffers
        foreach iterm [[$block findInst u_mip] getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
        foreach name $mip_buffers {
            if {[$block findInst $name] ne "NULL"} {
                error "grt: buffer $name on a kiln_mip output was not removed"
            }
        }
    }
    puts "grt: [llength $mip_buffers] buffers removed from kiln_mip's outputs: $mip_buffers"
}

# ----------------------------------------------------------------
# Routing
# ----------------------------------------------------------------

# M2 carries the cell pins' access, so it keeps more of its tracks free.
# In kiln_mip the kit's 25% on the layers above left a few gcells one
# track short in the logic band over the weight macros.
#
# The top keeps the kit's 25% on M2 to M7. With kiln_mip at x = 108 um
# every route between the top's west and east halves south of y = 86 um
# passed a window 5.1 um wide at kiln_mip's northwest corner, which
# overflowed with any reserve on M3 to M7 (runs r09, r17) and where
# detailed routing stalled (runs r12, r18). With kiln_mip at x = 148 um
# the placed top routed globally with that reserve and no overflow
# (run r20, 30 iterations). The partial blockage of placement still
# thins the cells at kiln_mip's northwest corner. A region over a
# blocked gcell wraps its capacity of 0 round to 65,534 (GRT-0113), so
# such a warning stops the stage.
if {$design eq "kiln_rmd"} {
    set_global_routing_layer_adjustment M2-M7 0.25
} else {
    set_global_routing_layer_adjustment M2 0.50
    set_global_routing_layer_adjustment M3-M7 0.15
}

# The top routes without slack updates. With its clock nets on M6 and
# M7, each overflow iteration updated the slacks and the route was
# stopped after 45 minutes without an end (run r50). Without them it
# ends in a minute with no overflow, and the repair below reads the
# routes' parasitics.
set route_options {}
if {$design eq "kiln_rmd"} {
    lappend route_options -critical_nets_percentage 0
}

utl::redirectStringBegin
global_route -congestion_iterations 30 {*}$route_options \
    -congestion_report_file $build/reports/grt_congestion.rpt -verbose
set grt_messages [utl::redirectStringEnd]
puts -nonewline $grt_messages
if {[regexp -line {^\[WARNING GRT-0113\].*} $grt_messages line]} {
    error "grt: a capacity wrapped round: $line"
}

# ----------------------------------------------------------------
# Repair with routed parasitics
# ----------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Routed slews come out above the estimates on the long select nets of
# kiln_mip's weight mux, so slew and load keep a margin here.
repair_design -slew_margin 15 -cap_margin 15

# kiln_mip's routed setup came out 22 ps below this stage's estimate on
# the same macro input (+20.2 ps here, -2.1 ps routed, run r13), and with
# 25 ps kept in hand it still ended at -7.7 ps (run r15), some 33 ps
# below, so its repair here keeps 40 ps in hand.
if {$design eq "kiln_mip"} {
    set grt_setup_margin 40.0
} else {
    set grt_setup_margin $setup_margin
}
repair_timing -setup -setup_margin $grt_setup_margin -skip_last_gasp

# Crossings come off reg_clk's hold chains before hold repair, which
# then mends any register path that the move shortens. A crossing whose
# slack was above 0 here but went through a chain that hold repair then
# lengthened missed its 1 ns bound by up to 22.7 ps (eight request_wdata
# to access_wdata crossings, run r20), so every crossing within 100 ps
# of its bound moves, before hold repair and again after it.
set crossing_slack 100.0
global_route -start_incremental
move_crossings_off_hold_chains $crossing_slack

set ::env(SCAN_ENABLE_FREE) 1
read_sdc $sdc_file
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells HB*]
# Hold repair keeps the same setup margin: in run r15 two hold buffers
# on a weight write input left it -5.0 ps short of setup at sign-off.
set_macro_hold_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $grt_setup_margin -skip_last_gasp
clear_macro_hold_margin
set_dont_use [get_lib_cells HB*]
unset ::env(SCAN_ENABLE_FREE)
read_sdc $sdc_file

if {[llength [move_crossings_off_hold_chains $crossing_slack]] > 0} {
    set ::env(SCAN_ENABLE_FREE) 1
    read_sdc $sdc_file
    estimate_parasitics -global_routing
    unset_dont_use [get_lib_cells HB*]
    set_macro_hold_margin
    repair_timing -hold -hold_margin $hold_margin -setup_margin $grt_setup_margin -skip_last_gasp
    clear_macro_hold_margin
    set_dont_use [get_lib_cells HB*]
    unset ::env(SCAN_ENABLE_FREE)
    read_sdc $sdc_file
}

detailed_placement -max_displacement {1200 150}
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair.rpt

# ----------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
write_db $build/grt.odb

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build/reports/grt_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build/reports/grt_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build/reports/grt_electrical.txt
