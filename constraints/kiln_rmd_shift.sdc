# ----------------------------------------------------------------
# kiln_rmd_shift.sdc  Top constraints, scan shift
# ----------------------------------------------------------------

# ----------------------------------------------------------------
# Mode
# ----------------------------------------------------------------

set clk_period       10000
set core_input       3000
set core_output      3000
set register_input   3000
set register_output  3000

# Shift times the scan path of every scan mux alone.
set_case_analysis 1 [get_ports scan_en]

# Both rails are up during shift, with kiln_mip released.
set_case_analysis 1 [get_ports pwr_mip_iso_n]

# A copy of this file in a flow's results folder takes the shared part
# from the checkout, relative to the folder the flow runs in.
set shared [file join [file dirname [info script]] kiln_rmd.tcl]
if {![file exists $shared]} {
    set shared constraints/kiln_rmd.tcl
}
source $shared
