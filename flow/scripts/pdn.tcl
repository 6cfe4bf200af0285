# ----------------------------------------------------------------
# pdn.tcl  Power grid from the rails to the bump straps
# ----------------------------------------------------------------

set design $::env(DESIGN)
read_db build/$design/scan.odb
source [file join [file dirname [info script]] settings.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------

# kiln_mip's cells and macros sit on the switched rail VDD_MIP. At the
# top that rail reaches only the kiln_mip instance, and VSS is shared.
if {$design eq "kiln_mip"} {
    set power VDD_MIP
} else {
    set power VDD
}
add_global_connection -net $power -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
if {$design eq "kiln_rmd"} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "kiln_mip"} {
            set mip [$inst getName]
        }
    }
    add_global_connection -net VDD_MIP -inst_pattern "^$mip\$" -pin_pattern {^VDD_MIP$} -power
    set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_MIP
} else {
    set_voltage_domain -name CORE -power VDD_MIP -ground VSS
}
global_connect

# ----------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------

# kiln_mip ends on M7, where its supply pins are. The top carries on to
# M8 and M9. Bumps sit on a 40 um array at x = 11 + 40 k, and each
# column has its power strap on M9 at x - 4 and its ground strap at
# x + 4, with another pair halfway between columns. Offsets count from
# the core's corner.
set core    [$block getCoreArea]
set dbu     [$block getDbUnitsPerMicron]
set core_x  [expr {double([$core xMin]) / $dbu}]
set m9_offset [expr {7.0 - $core_x}]

set core_nets [list $power VSS]
if {$design eq "kiln_mip"} {
    define_pdn_grid -name core -voltage_domains CORE -pins M7
} else {
    define_pdn_grid -name core -voltage_domains CORE
}
# kiln_mip takes its 0.4% of drop from its M7 pins alone, so its M5 and
# M7 straps stand twice as dense as the top's.
# Its M5 offset puts a VDD_MIP and a VSS strap within 1.55 um of each end
# of every row, the short rows in the channels between its weight macros
# included. At 0.300 rail ends stood up to 2.6 um from their straps, and
# the VSS drop at one of them was 0.50% against kiln_mip's 0.4% share
# (run r15).
if {$design eq "kiln_mip"} {
    set m5_pitch  2.70
    set m5_offset 1.356
    set m7_pitch  5.40
} else {
    set m5_pitch  5.40
    set m5_offset 0.300
    set m7_pitch  10.80
}
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset \
    -nets $core_nets
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.40 -offset 0.513 \
    -nets $core_nets
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch $m7_pitch -offset 1.000 \
    -nets $core_nets -extend_to_boundary
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins \
    -nets $core_nets
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins \
    -nets $core_nets
if {$design eq "kiln_rmd"} {
    add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.400 -pitch  8.00 \
        -offset 2.000 -nets $core_nets -extend_to_boundary
    add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 6.400 -pitch 20.00 \
        -offset $m9_offset -nets $core_nets -extend_to_boundary
}

# The kit's deck wants wider cut spacing than pdngen's default arrays
# between M6 and M7 and between M8 and M9.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
if {$design eq "kiln_rmd"} {
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
}

# ----------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------

# The SRAM supply pins run along M4, so the M5 straps drop onto them.
define_pdn_grid -name sram -macro -cells $macro_masters($design) -voltage_domains CORE \
    -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {M4 M5}

# ----------------------------------------------------------------
# kiln_mip grid at the top
# ----------------------------------------------------------------

# M8 and M9 over kiln_mip carry VDD_MIP and VSS from the bumps above it
# onto its M7 pins. Offsets count from the instance's corner, and put
# the M9 straps in line with the core grid's.
if {$design eq "kiln_rmd"} {
    set mip_x [expr {double([lindex [[$block findInst $mip] getLocation] 0]) / $dbu}]
    set mip_offset [expr {fmod(fmod(7.0 - $mip_x, 20.0) + 20.0, 20.0)}]
    define_pdn_grid -name mip -macro -instances $mip -voltage_domains CORE \
        -halo {0 0 0 0} -grid_over_boundary
    add_pdn_stripe -grid mip -layer M8 -width 1.600 -spacing 2.400 -pitch  8.00 \
        -offset 2.000 -nets {VDD_MIP VSS}
    add_pdn_stripe -grid mip -layer M9 -width 1.600 -spacing 6.400 -pitch 20.00 \
        -offset $mip_offset -nets {VDD_MIP VSS}
    add_pdn_connect -grid mip -layers {M7 M8}
    add_pdn_connect -grid mip -layers {M8 M9} -cut_pitch {0.114 0.114}
}

pdngen

# ----------------------------------------------------------------
# Shared ground
# ----------------------------------------------------------------

# pdngen leaves the kiln_mip grid apart from the core grid. Each VSS
# strap on M9 over kiln_mip is carried north to the core's VSS strap
# in line with it, which joins the ground in metal.
if {$design eq "kiln_rmd"} {
    set vss     [$block findNet VSS]
    set m9      [[[ord::get_db] getTech] findLayer M9]
    set mip_box [[$block findInst $mip] getBBox]

    set straps {}
    foreach swire [$vss getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} {
                lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }

    set bridges [odb::dbSWire_create $vss ROUTED]
    set joined 0
    foreach low $straps {
        lassign $low x_min x_max y_min y_max
        if {$x_min < [$mip_box xMin] || $x_max > [$mip_box xMax] || $y_max > [$mip_box yMax]} {
            continue
        }
        set above {}
        foreach high $straps {
            if {[lindex $high 0] == $x_min && [lindex $high 2] >= [$mip_box yMax]} {
                lappend above [lindex $high 2]
            }
        }
        if {[llength $above] > 0} {
            set y_high [tcl::mathfunc::min {*}$above]
            odb::dbSBox_create $bridges $m9 $x_min $y_max $x_max $y_high STRIPE
            incr joined
        }
    }
    if {$joined == 0} {
        error "pdn: no VSS strap over kiln_mip lines up with the core grid"
    }
    puts "pdn: $joined VSS straps joined across the kiln_mip edge"
}

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

# Every supply pin must be on its net, and every net in one piece.
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_pins] > 0} {
    error "pdn: [llength $open_pins] supply pins unconnected: [join [lrange $open_pins 0 9] {, }]"
}
foreach net [expr {$design eq "kiln_rmd" ? {VDD VDD_MIP VSS} : {VDD_MIP VSS}}] {
    check_power_grid -net $net
}

write_db $build/pdn.odb
