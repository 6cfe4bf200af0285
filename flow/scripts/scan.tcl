# ----------------------------------------------------------------
# scan.tcl  Swap of every flop for its scan twin
# ----------------------------------------------------------------

set design $::env(DESIGN)
read_db build/$design/floorplan.odb
source [file join [file dirname [info script]] settings.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------
# Swap
# ----------------------------------------------------------------

# SDFH has no QN-only footprint of the same size, so odb cannot swap the
# master in place. Each flop is rebuilt under its own name with SE on
# scan_en. SI stays open until the chains are stitched after placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[123]_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster SDFH$size] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

# ----------------------------------------------------------------
# Leftovers
# ----------------------------------------------------------------

set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master getType] eq "CORE"
        && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
    }
}
if {[llength $plain] > 0} {
    error "scan: flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

# ----------------------------------------------------------------
# Chain outputs
# ----------------------------------------------------------------

# Each chain's scan_out bit loses its tie cell and gets a buffer, whose
# input the stitching after placement connects to the chain's last flop.
foreach {clock indices} $scan_ports($design) {
    foreach index $indices {
        set port [$block findBTerm "scan_out\[$index\]"]
        set tie [$port getNet]
        $port disconnect
        if {[llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
            odb::dbNet_destroy $tie
        }
        set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] \
            "scan_out_buffer_$index"]
        set net [odb::dbNet_create $block "scan_out_net_$index"]
        $port connect $net
        [$buffer findITerm Y] connect $net
    }
}

write_db $build/scan.odb
