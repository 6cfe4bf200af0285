# ----------------------------------------------------------------
# kiln_mip_shift.sdc  kiln_mip constraints, scan shift
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Mode
# ----------------------------------------------------------------

set clk_period 10000

# Shift times the scan path of every scan mux alone.
set_case_analysis 1 [get_ports scan_en]

# A copy of this file in a flow's results folder takes the shared part
# from the checkout, relative to the folder the flow runs in.
set shared [file join [file dirname [info script]] kiln_mip.tcl]
if {![file exists $shared]} {
    set shared constraints/kiln_mip.tcl
}
source $shared
