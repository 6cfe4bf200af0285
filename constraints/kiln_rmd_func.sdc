# ----------------------------------------------------------------
# kiln_rmd_func.sdc  Top constraints, functional mode
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Mode
# ----------------------------------------------------------------

set clk_period       1000
set core_input       400
set core_output      500
set register_input   4500
set register_output  4500

# Scan is idle in functional operation, so only the functional path
# of every scan mux is timed. The flow sets SCAN_ENABLE_FREE to leave
# the enable free, so that shift paths get hold repair too.
if {!([info exists ::env(SCAN_ENABLE_FREE)] && $::env(SCAN_ENABLE_FREE))} {
    set_case_analysis 0 [get_ports scan_en]
}

# A copy of this file in a flow's results folder takes the shared part
# from the checkout, relative to the folder the flow runs in.
set shared [file join [file dirname [info script]] kiln_rmd.tcl]
if {![file exists $shared]} {
    set shared constraints/kiln_rmd.tcl
}
source $shared
