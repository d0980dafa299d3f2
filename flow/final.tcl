# Final database, netlist and parasitics

source flow/common.tcl
read_views $corners
# A level whose flow ends in a later ECO names its database
if {[info exists ::env(FLOW_FINAL_DB)]} {
  read_db $out/$::env(FLOW_FINAL_DB)
} else {
  read_db $out/5_3_eco.odb
}
set_wire_parasitics

# Write the layout ahead of extraction, which drops the router's patches
global_connect
set supplies [unconnected_supplies]
if {[llength $supplies]} {
  error "[llength $supplies] supply pins unconnected, first [lindex $supplies 0]"
}
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog $out/6_final.v
puts "Wrote $out/6_final.odb, $out/6_final.def and $out/6_final.v"

# Extract and time each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
foreach corner $corners {
  read_spef -corner [string tolower $corner] $out/6_final.spef
}
# The SDC is read on the extracted wires, as sign-off reads it, so that the port budgets count from the register
# that sign-off picks; the SPEF is read again after it, since the SDC's port loads are timed wrongly until it is.
set ::clock_tree_built 1
read_constraints $sdc_func
foreach corner $corners {
  read_spef -corner [string tolower $corner] $out/6_final.spef
}
set figures [cell_figures]
foreach corner $corners {
  foreach {key value} [report_slack final $corner] {
    lappend figures ${corner}_$key $value
  }
}
# Add the registers' clock arrivals on the extracted tree, which the top's tree balances against
foreach clock {clk ring_clk} {
  lappend figures {*}[register_arrivals $clock]
}
report_clock_latency -include_internal_latency > $out/reports/final_clock_latency.txt
report_clock_skew > $out/reports/final_clock_skew.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $out/reports/final_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $out/reports/final_hold_ends.txt
report_checks -path_delay max -fields {slew cap fanout} > $out/reports/final_setup_path.txt
report_cell_usage
set summary [open $out/reports/final_summary.txt w]
foreach {key value} $figures {
  puts $summary [format "%-24s %s" $key $value]
}
close $summary
source flow/picture.tcl
save_layout_picture $out/6_final.png 800
