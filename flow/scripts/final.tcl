# ----------------------------------------------------------------
# final.tcl  Fill, extraction and hand-off files
# ----------------------------------------------------------------

set design $::env(DESIGN)
read_db build/$design/$::env(FINAL_SOURCE).odb
source [file join [file dirname [info script]] settings.tcl]

set final_dir $build/final
file mkdir $final_dir $build/reports

# ----------------------------------------------------------------
# Fill
# ----------------------------------------------------------------

filler_placement [concat {*}[lmap vt {R L SL} {
    list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt \
        DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}]]
global_connect
check_placement -verbose

# ----------------------------------------------------------------
# Net names
# ----------------------------------------------------------------

# insert_buffer names a buffer and its net from one stem, so a net can
# carry the name of another buffer. A SPEF reader then takes the net's
# internal nodes (NAME:1) for pins of that instance and drops the net's
# parasitics. Such nets get a suffix of their own.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set suffix 0
        while {[$block findNet ${name}_net$suffix] ne "NULL"} {
            incr suffix
        }
        $net rename ${name}_net$suffix
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from instances"

# ----------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------

# Extraction drops the router's patches, so the database, DEF and
# netlist are written before it.
write_db      $final_dir/$design.odb
write_def     $final_dir/$design.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $final_dir/$design.v
file copy -force $sdc_file $final_dir/$design.sdc

# ----------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------

# The kit has one set of RC rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final_dir/$design.spef

# ----------------------------------------------------------------
# Reports
# ----------------------------------------------------------------

# The SPEF is read for each corner, so that the fast corner's reports
# rest on it as well as the slow corner's.
set ::clock_tree_built 1
read_sdc $sdc_file
foreach corner $corners {
    read_spef -corner $corner $final_dir/$design.spef
}
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -scenes SS -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build/reports/final_setup.txt
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build/reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $build/reports/final_electrical.txt
report_clock_skew > $build/reports/final_skew.txt
