# ----------------------------------------------------------------
# extract.tcl  SPEF of a routed database, in a session of its own
# ----------------------------------------------------------------

# Extraction drops the router's patches from the database in memory, so
# the stages on a routed database take their SPEF from here.
# EXTRACT_SOURCE names the database and EXTRACT_SPEF the file written.

set design $::env(DESIGN)
read_db $::env(EXTRACT_SOURCE)
source [file join [file dirname [info script]] settings.tcl]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
