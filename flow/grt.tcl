# Global routing

source flow/common.tcl

# Read the H-tree's layers and nets where the level has one
if {[info exists ::env(FLOW_HTREE)]} {
  source $::env(FLOW_HTREE)
}
file delete -force $out/reports/grt_moves.txt $out/reports/grt_moves_second.txt $out/reports/congestion_second.rpt
read_views $corners
read_db $out/5_clock.odb
set_wire_parasitics
apply_dont_use
set ::clock_tree_built 1
read_constraints $sdc_func

# Route globally, keeping the congestion map for inspection
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_layer_adjustments
pin_access
file delete -force $out/reports/congestion.rpt
global_route -congestion_report_file $out/reports/congestion.rpt -allow_congestion -verbose

# Judge the first route by GRT's own last table
# At the top, GRT's 2D stage left 5 to 27 gcells one or two tracks over in its report, round the clock gates and
# the H-tree's centre, while its layer assignment ended with no overflow on any layer (top-grt-8 to -10); a second
# route with no adjustment on M3, M5, M6 and M7 left the same gcells. The guides are then free of overflow, so the
# stage goes on and keeps the 2D report. It stops on any overflow in the last table, or when the log lacks one.
proc final_overflow {} {
  if {![info exists ::env(FLOW_LOG)] || ![file exists $::env(FLOW_LOG)]} {
    error "no stage log to read GRT's congestion table from"
  }
  set file [open $::env(FLOW_LOG)]
  set log [read $file]
  close $file
  set tables [regexp -all -inline {Final congestion report:.*?\nTotal\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log]
  if {![llength $tables]} {
    error "no final congestion table of GRT in $::env(FLOW_LOG)"
  }
  return [lindex $tables end]
}
set report_2d $out/reports/congestion_2d.rpt
file delete -force $report_2d
if {[file exists $out/reports/congestion.rpt] && [file size $out/reports/congestion.rpt]} {
  set overflow [final_overflow]
  if {$overflow} {
    write_db $out/5_1_grt-congested.odb
    error "global routing overflows by $overflow tracks, map in $out/reports/congestion.rpt"
  }
  file rename -force $out/reports/congestion.rpt $report_2d
  set file [open $report_2d]
  set listed [regexp -all {violation type} [read $file]]
  close $file
  puts "GRT's 2D stage left $listed gcells over, listed in $report_2d; its last table shows no overflow"
}

# Route the H-tree again on its own layers
# The router has one layer range for the clock nets that reach no register and one for all other nets, and the
# nets named by set_nets_to_route would stay the only ones that it routes for the rest of the session. An
# incremental route takes a net again only once its pins have moved, so the H-tree's loads are taken off in one
# incremental round and put back in the next, with both ranges set to the H-tree's layers. Every other net keeps
# its guides.
if {[info exists htree_layers]} {
  set htree [htree_nets]
  set htree_loads {}
  set_routing_layers -signal $htree_layers -clock $htree_layers
  global_route -start_incremental
  foreach net $htree {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend htree_loads $iterm $net
        $iterm disconnect
      }
    }
  }
  global_route -end_incremental -congestion_report_file $out/reports/congestion_htree.rpt -allow_congestion
  global_route -start_incremental
  foreach {iterm net} $htree_loads {
    $iterm connect $net
  }
  global_route -end_incremental -congestion_report_file $out/reports/congestion_htree.rpt -allow_congestion
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

  # Stop unless every guide of the H-tree below its layers is a single gcell at one of its pins
  set low_guides {}
  set top_level [[[ord::get_db_tech] findLayer [lindex [split $htree_layers -] 0]] getRoutingLevel]
  foreach net $htree {
    set pins [lmap iterm [$net getITerms] {
      set box [$iterm getBBox]
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getRoutingLevel] >= $top_level} {
        continue
      }
      set at_pin 0
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {[$box xMin] <= $x1 && $x0 <= [$box xMax] && [$box yMin] <= $y1 && $y0 <= [$box yMax]} {
          set at_pin 1
        }
      }
      if {!$at_pin || max([$box dx], [$box dy]) > 1.5 * min([$box dx], [$box dy])} {
        lappend low_guides "[$net getName] on [[$guide getLayer] getName]"
      }
    }
  }
  if {[llength $low_guides]} {
    error "[llength $low_guides] guides of the H-tree run below $htree_layers, first [lindex $low_guides 0]"
  }
  puts "Routed the H-tree's [llength $htree] nets again on $htree_layers"
}

# Repair with global-route parasitics
# The resizer reroutes the nets that it changes, and legalization moves are rerouted incrementally, so the guides
# stay those that the repair was timed on. Hold is repaired with both corners loaded, and with the scan enable freed
# as at the tree, since the inputs' hold misses at the fast corner show only on routed clock wires.
estimate_parasitics -global_routing
foreach corner $corners {
  report_slack global_route $corner
}
source flow/hold.tcl
repair_drivers
repair_timing -setup -setup_margin $setup_margin
repair_hold $setup_margin $hold_margin $scan_enable_port

# Sum a congestion report's overflow, in tracks and in grid cells
proc guide_overflow {report} {
  set overflow 0
  set cells 0
  if {[file exists $report]} {
    set file [open $report]
    foreach {-> count} [regexp -all -inline {overflow:([0-9]+)} [read $file]] {
      incr overflow $count
      incr cells
    }
    close $file
  }
  return [list $overflow $cells]
}

# Legalize and reroute the moved nets
# The hold buffers at the fill inputs crowd the north-east corner, and the guides there overflow by a few tracks.
# The overflow is left to the detailed router, since the layer adjustment keeps a quarter of each layer's tracks
# from the guides. A full route again after repair overflowed as well and lost 80 ps of setup.
global_route -start_incremental
legalize $out/reports/grt_moves.txt
global_route -end_incremental -congestion_report_file $out/reports/congestion.rpt -allow_congestion
global_connect
check_placement -verbose
lassign [guide_overflow $out/reports/congestion.rpt] overflow overflow_cells
puts "Guides overflow by $overflow tracks in $overflow_cells grid cells after repair"

# Repair setup again on the legalized cells and their rerouted guides
# The repair places its buffers on the route, and at the top those over a lane or a bank were legalized up to
# 42 um away, which took setup at SS from -29.4 ps after repair to -131.7 ps (top-grt-12). A second sizing and
# buffering pass on the legal placement brought it back to -24.7 ps (top-grt-13).
estimate_parasitics -global_routing
foreach corner $corners {
  report_slack legalized $corner
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
legalize $out/reports/grt_moves_second.txt
global_route -end_incremental -congestion_report_file $out/reports/congestion_second.rpt -allow_congestion
global_connect
lassign [guide_overflow $out/reports/congestion_second.rpt] overflow overflow_cells
puts "Guides overflow by $overflow tracks in $overflow_cells grid cells after the second repair"

# Report the routed guides
estimate_parasitics -global_routing
set figures [concat [cell_figures] [list overflow $overflow overflow_gcells $overflow_cells]]
foreach corner $corners {
  foreach {key value} [report_slack repaired $corner] {
    lappend figures ${corner}_$key $value
  }
}
set summary [open $out/reports/grt_summary.txt w]
foreach {key value} $figures {
  puts $summary [format "%-24s %s" $key $value]
}
close $summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $out/reports/grt_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $out/reports/grt_hold_ends.txt
write_stage 5_1_grt.odb
