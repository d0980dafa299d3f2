# Detailed routing

source flow/common.tcl

# Read the H-tree's layers and nets where the level has one
if {[info exists ::env(FLOW_HTREE)]} {
  source $::env(FLOW_HTREE)
}
read_views $corners

# Route the H-tree alone, in a session of its own, ahead of the other nets
# Global routing threads the trunk between the other nets, and in the top's route on those guides one turn left
# no room for its wide M7 wire, where the detailed router ran 8.6 um of it on M5. The H-tree's guides are made
# again first, on its layers with no other net routed, and the other nets keep theirs. The global router then
# takes only the H-tree's nets for the rest of the stage, which routes no other net globally. That route runs in a
# session of its own, because the detailed router keeps the design that it first read for every later route of a
# session, with the blockages round the H-tree's pins that the database has lost by then.
if {[info commands route_htree_alone] ne "" && ![info exists ::env(FLOW_ROUTE_HTREE)]} {
  exec env FLOW_ROUTE_HTREE=1 openroad -no_init -exit [info script] >@ stdout 2>@ stderr
  read_db $out/5_2_htree.odb
} else {
  read_db $out/5_1_grt.odb

  # Fill every row ahead of routing
  # Fill placed after routing could break spacing to the wires, and the router sees it this way.
  filler_placement $fill_cells
  check_placement -verbose
  global_connect
}

# Route on the level's layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
# The number of passes is bounded, so that a route that does not converge still ends with its markers written.
set route_passes 24

if {[info exists ::env(FLOW_ROUTE_HTREE)]} {
  set_routing_layers -signal $htree_layers -clock $htree_layers
  set_nets_to_route [lmap net [htree_nets] {$net getName}]
  global_route -congestion_report_file $out/reports/congestion_htree.rpt
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  route_htree_alone $out/reports/htree_drc.rpt $route_passes 0.75
  write_db $out/5_2_htree.odb
  exit
}

# Route every net
# The markers are also written after every pass (route_drc.rpt-N), so that where they lie can be read while the route runs.
detailed_route -output_drc $out/reports/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $route_passes -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "Detailed routing left $violations violations"

# Antenna check
check_antennas -report_file $out/reports/antenna.txt

set summary [open $out/reports/route_summary.txt w]
puts $summary [format "%-24s %s" router_violations $violations]
close $summary
write_stage 5_2_route.odb
# Markers left after the last pass go to the ECO stage, which routes their nets again and fails if any marker
# remains. The top's route of top-grt-17 stood at 30 markers around the H-tree's centre from its 16th to its 18th
# pass, where the run was stopped (top-route-6).
if {$violations} {
  puts "Detailed routing left $violations violations for the ECO stage, listed in $out/reports/route_drc.rpt"
}
