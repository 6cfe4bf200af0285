# ----------------------------------------------------------------
# cts.tcl  Clock tree of a level
# ----------------------------------------------------------------

set design $::env(DESIGN)
read_db build/$design/place.odb
source [file join [file dirname [info script]] settings.tcl]

read_sdc $sdc_file
estimate_parasitics -placement

# ----------------------------------------------------------------
# Tree
# ----------------------------------------------------------------

repair_clock_inverters

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Port budgets count from the mean arrival at the registers once the
# tree exists, so the constraints are read again with clocks propagated.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

file mkdir $build/reports
report_clock_skew -setup > $build/reports/cts_skew.txt
report_clock_min_period > $build/reports/cts_period.txt
report_checks -path_delay max -group_path_count 20 -format end -corner SS > $build/reports/cts_setup_ends.txt
report_checks -path_delay max -corner SS -fields {fanout cap slew} > $build/reports/cts_setup.txt
report_worst_slack -max
report_tns

write_db $build/cts.odb
