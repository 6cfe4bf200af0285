# ----------------------------------------------------------------
# settings.tcl  Libraries and settings shared by every stage
# ----------------------------------------------------------------

set design   $::env(DESIGN)
set build    build/$design
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------

set macro_masters(kiln_mip) {fakeram7_64x256}
set macro_masters(kiln_rmd) {fakeram_256x128 fakeram7_128x64}

set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters($design) {
    lappend lef_files $platform/lef/$master.lef
}
# The top's stages take kiln_mip's early views, from its clock-tree
# database (MIP_VIEWS), and the checks after them its final ones.
if {[info exists ::env(MIP_VIEWS)]} {
    set mip_views $::env(MIP_VIEWS)
} else {
    set mip_views build/kiln_mip/views
}
if {$design eq "kiln_rmd"} {
    lappend lef_files $mip_views/kiln_mip.lef
}

# A stage that starts from a netlist reads the LEF, later ones the database.
if {[[ord::get_db] getTech] eq "NULL"} {
    foreach lef $lef_files {
        read_lef $lef
    }
}

# ----------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------

# Corners are named as the kit's Liberty files end. Views of a block are
# written one corner a session (VIEW_CORNER), because with several loaded
# the fast view takes the slow clock to output.
if {[info exists ::env(VIEW_CORNER)]} {
    set corners [list $::env(VIEW_CORNER)]
} else {
    set corners {SS FF}
}
define_corners {*}$corners
source $platform/liberty_suppressions.tcl

foreach corner $corners {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner \
                $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    # The SRAM models are typical only, and the SDC derates them.
    foreach master $macro_masters($design) {
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
    if {$design eq "kiln_rmd"} {
        read_liberty -corner $corner $mip_views/kiln_mip_$corner.lib
    }
}

# A stage that starts from the netlist links it here.
if {[[ord::get_db] getChip] eq "NULL"} {
    read_verilog $build/synth/$design.v
    link_design $design
}

# ----------------------------------------------------------------
# Cell choice
# ----------------------------------------------------------------

# DFFHQx4 has no scan twin, so only DFFHQN flops are mapped and swapped.
# The HB delay cells stay barred until hold repair, which frees them.
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

set site_name            asap7sc7p5t
set tap_master           TAPCELL_ASAP7_75t_L
set port_buffer          BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------
# Parasitics and layers
# ----------------------------------------------------------------

source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wires are estimated on M5, not at the kit's 51 ohm/um.
set_wire_rc -clock -layer M5

# The top's signal wires are estimated at placement with 55 ohm/um, not
# the kit's 32 ohm/um. Routed, its nets of eight or more loads had 53
# ohm per um of Steiner length, as each pin adds about 3.5 vias of some
# 17 ohm, and 55 ohm/um brought the median placement slew of every
# fanout class within 7% of the routed one (run r27). The kit's
# capacitance and its layer values stay, since slews at global routing
# matched the routed ones at the mean.
if {$design eq "kiln_rmd"} {
    set_wire_rc -signal -resistance 5.5E-02 -capacitance 1.73323E-01
}

# Signals stay on M2 to M7 (M1 is the cells' own), M8 and M9 carry power.
# The top's trunk, distribution and gate nets take M6 and M7, at 12
# ohm/um against M4's and M5's 20, since their wire held the insertion
# over its target (run r49). Leaf nets route as signals.
set signal_layers {M2 M7}
set clock_layers  {M4 M7}
if {$design eq "kiln_rmd"} {
    set clock_layers {M6 M7}
}
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# ----------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------

# Up to placement the functional mode is timed with scan_en held at 0,
# as the constraints hold it. Hold repair after the clock tree leaves it
# free (SCAN_ENABLE_FREE), so that shift paths are repaired too.
set sdc_file constraints/${design}_func.sdc

# ----------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------

# The top's outline is fixed at the RTL freeze's figure, a 2:1
# rectangle at 54% utilization of that netlist (cells after the scan
# swap, SRAMs and the whole of kiln_mip over the core), so that later
# RTL changes keep the floorplan. kiln_mip is 125 um wide, under the
# top's array, and as tall as its macros and its cells at half density
# need. The core stops a row short of the south and north edges and four
# sites short of the others, so that no rail or strap ends on the edge.
set top_outline          {340.740 170.370}
set mip_width            124.956
set mip_cell_density     0.50
set scan_area_growth     1.25
set core_margin          {0.216 0.270}

# Keep-outs around macros, wider on the pin side
set macro_halo           1.08
set macro_pin_halo       2.16

# ----------------------------------------------------------------
# Scan
# ----------------------------------------------------------------

# Chains by clock, named by their scan_in and scan_out bits. Chains 14
# and 15 of the top run through kiln_mip, whose own two chains are
# wired to them in the RTL.
set scan_ports(kiln_rmd) {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13} reg_clk {16}}
set scan_ports(kiln_mip) {clk {0 1}}
set scan_buffer          BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------
# Placement
# ----------------------------------------------------------------

set target_density(kiln_rmd) 0.62
set target_density(kiln_mip) 0.70
set setup_margin             0.0

# Data nets of more loads are split behind buffers, at both levels:
# kiln_mip's placement kept weights/read_select[1] on one BUFx10 of 141
# loads, which missed output setup by 14.0 ps and the slew limit at 83
# to 91 pins at sign-off (run r33).
set fanout_limit(kiln_rmd)   64
set fanout_limit(kiln_mip)   64
set fanout_buffer            BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------

# Hold is repaired to 10 ps, because flat timing across both levels
# read hold inside a block some 5 ps worse than the block alone.
set hold_margin              10.0

# The top's SRAM inputs get a further 10 ps. Repaired to 10 ps at global
# routing, they came out routed with less hold than any register: at FF
# 42 of 544 below 10 ps and one at -0.09 ps (ce_in of source macro 1),
# while none of 21,971 register D pins fell below 5 ps (run r33). Hold
# repair gives the SRAMs' clock pins a hold uncertainty of the
# constraints' 8 ps plus this margin, since a pin's uncertainty replaces
# its clock's, and takes it off again before any report. kiln_mip gets
# none: its weight macros' inputs come from its ports, whose hold held
# at sign-off (+3.8 ps, run r33), and the further 10 ps put three HB4
# delay cells on wt_waddr[6] to a weight macro's ce_in and cost 22 ps of
# setup at its clock tree stage (run r38's first start).
set macro_hold_extra(kiln_rmd) 10.0
set macro_hold_extra(kiln_mip) 0.0
set clock_hold_uncertainty     8.0

proc macro_clock_pins {} {
    global design macro_masters
    set pins {}
    foreach master $macro_masters($design) {
        set cells [get_cells -quiet -hierarchical -filter "ref_name==$master"]
        if {[llength $cells] > 0} {
            lappend pins {*}[get_pins -of_objects $cells -filter "lib_pin_name==clk"]
        }
    }
    if {[llength $pins] == 0} {
        error "settings: no SRAM clock pin found in $design"
    }
    return $pins
}

proc set_macro_hold_margin {} {
    global design macro_hold_extra clock_hold_uncertainty
    if {$macro_hold_extra($design) > 0} {
        set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $macro_hold_extra($design)}] \
            [macro_clock_pins]
    }
}

proc clear_macro_hold_margin {} {
    global design macro_hold_extra
    if {$macro_hold_extra($design) > 0} {
        unset_clock_uncertainty -hold [macro_clock_pins]
    }
}
