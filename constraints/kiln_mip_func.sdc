# ----------------------------------------------------------------
# kiln_mip_func.sdc  kiln_mip constraints, functional mode
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Mode
# ----------------------------------------------------------------

set clk_period 1000

# Scan is idle in functional operation, so only the functional path
# of every scan mux is timed. The flow sets SCAN_ENABLE_FREE to leave
# the enable free, so that shift paths get hold repair too.
if {!([info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE))} {
    set_case_analysis 0 [get_ports scan_en]
}

# A copy of this file in a flow's results folder takes the shared part
# from the checkout, relative to the folder the flow runs in.
set shared [file join [file dirname [info script]] kiln_mip.tcl]
if {![file exists $shared]} {
    set shared constraints/kiln_mip.tcl
}
source $shared
