# ----------------------------------------------------------------
# kiln_rmd_func_mip_off.sdc  Top constraints, kiln_mip switched off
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
# of every scan mux is timed.
set_case_analysis 0 [get_ports scan_en]

# VDD_MIP is off and the clamps hold every kiln_mip output at 0, so
# no path leaves the partition.
set_case_analysis 0 [get_ports pwr_mip_iso_n]

# A copy of this file in a flow's results folder takes the shared part
# from the checkout, relative to the folder the flow runs in.
set shared [file join [file dirname [info script]] kiln_rmd.tcl]
if {![file exists $shared]} {
    set shared constraints/kiln_rmd.tcl
}
source $shared
