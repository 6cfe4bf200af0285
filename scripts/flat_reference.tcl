# ----------------------------------------------------------------
# flat_reference.tcl  Port reference registers of the top alone
# ----------------------------------------------------------------

# Run in openroad by flat_setup.tcl, once for each mode and corner. The
# top's database is read with kiln_mip's timing views and one corner, as
# sign-off reads it, so that the constraints pick the reference
# registers for the port budgets from the top's own registers. The flat
# session links kiln_mip's netlist, and its registers and the SRAMs'
# clock pins would move the mean there.

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode   [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set odb    [setting KILN_RMD_ODB  build/kiln_rmd/final/kiln_rmd.odb]
set spef   [setting KILN_RMD_SPEF build/kiln_rmd/final/kiln_rmd.spef]
set sdc    [file join [setting KILN_CONSTRAINTS constraints] kiln_rmd_$mode.sdc]
foreach file [list $odb $spef $sdc] {
    if {![file isfile $file]} {
        error "missing input file $file"
    }
}

set ::env(DESIGN)      kiln_rmd
set ::env(VIEW_CORNER) $corner
set ::env(FLOW_HOME)   [setting FLOW_HOME /opt/orfs/flow]
read_db $odb
source [file join [file dirname [info script]] .. flow scripts settings.tcl]
read_spef $spef

set ::clock_tree_built 1
read_sdc $sdc

set found 0
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set at [string first , $key]
    puts "reference [string range $key 0 [expr {$at - 1}]] [string range $key [expr {$at + 1}] end]"
    incr found
}
if {$found == 0} {
    error "the constraints chose no reference register"
}
