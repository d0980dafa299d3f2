# Extract a routed database into a SPEF, in a session of its own
# Extraction drops the router's patches from the database in memory, so a stage that goes on to change the
# layout extracts here instead.

source flow/common.tcl
read_views [list $slow_corner]
read_db $::env(FLOW_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)
puts "Wrote $::env(FLOW_EXTRACT_SPEF)"
