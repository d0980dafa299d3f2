# Placement

source flow/common.tcl
file delete -force $out/reports/place_moves.txt
read_views $corners
read_db $out/3_pdn.odb
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
apply_dont_use
read_constraints $sdc_func


# Buffer the ports
# buffer_ports leaves out inputs under case analysis, so those get a buffer of their own.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
foreach name {scan_en test_mode} {
  set net [[$block findBTerm $name] getNet]
  if {[llength [$net getITerms]]} {
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name input_$name
  }
}

# Place globally with timing and routability in view
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_slack global_place $slow_corner

# Move the port buffers of the chosen edges to the nearest free row spots
# The global placer puts a port's buffer beside the logic that it serves. On the top's west and east edges that
# lies beyond a lane, so the budget's driver drove the whole wire over the lane, up to 72 fF with 819 ps of slew at
# SS (top-signoff-2). Each buffer goes instead to the row spot nearest its pin, one each port_buffer_step um along
# a row from the edge, and legalization then finds it a site there. The pins farthest from a row take the spots
# nearest the edge. Packed two cell widths apart, the buffers filled about 10 um at each end of the channel, and
# global routing overflowed there by up to 20 tracks a gcell (top-grt-25).
if {[info exists port_buffer_edges]} {
  set die [$block getDieArea]
  set rows [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[[$buffer getMaster] getName] ne $port_buffer} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
    } else {
      continue
    }
    if {$edge ni $port_buffer_edges} {
      continue
    }
    set x [$box xCenter]
    set y [$box yCenter]
    set nearest [tcl::mathfunc::min {*}[lmap row $rows {
      lassign $row x0 y0 x1 y1
      expr {abs(min(max($x, $x0), $x1) - $x) + abs(min(max($y, $y0), $y1) - $y)}
    }]]
    lappend buffers [list $nearest $buffer $edge $x $y]
  }

  # Place the buffers of the pins farthest from a row first
  set step [expr {round($port_buffer_step * [$block getDbUnitsPerMicron])}]
  set filled {}
  foreach entry [lsort -integer -decreasing -index 0 $buffers] {
    lassign $entry nearest buffer edge x y
    set width [[$buffer getMaster] getWidth]
    set best {}
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      set used [expr {[dict exists $filled $edge,$y0] ? [dict get $filled $edge,$y0] : 0}]
      set spot_x [expr {$edge eq "west" ? $x0 + $used : $x1 - $used - $width}]
      set distance [expr {abs($spot_x - $x) + abs(($y0 + $y1) / 2 - $y)}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $spot_x $y0 $edge,$y0 $used]
      }
    }
    lassign $best distance spot_x spot_y key used
    dict set filled $key [expr {$used + $step}]
    $buffer setLocation $spot_x $spot_y
    $buffer setPlacementStatus PLACED
  }
  puts "Moved [llength $buffers] port buffers on the [join $port_buffer_edges { and }] edges to the rows nearest their pins"
}

# Repair slew, capacitance and fanout, then legalize
repair_drivers
legalize $out/reports/place_moves.txt
estimate_parasitics -placement
report_slack repair_design $slow_corner

# Repair setup at the slow corner
repair_timing -setup -setup_margin $setup_margin
legalize $out/reports/place_moves.txt
global_connect
check_placement -verbose
estimate_parasitics -placement

# Report the placed level
set figures [concat [cell_figures] [report_slack place $slow_corner]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $out/reports/place_setup_ends.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} > $out/reports/place_setup_paths.txt
report_cell_usage
save_image -width 1200 $out/4_place.png
write_stage 4_place.odb

# Hold the placed level to the flow's checks
set faults {}
set count [unconstrained_endpoints $out/reports/place_unconstrained.txt]
# Scan outputs carry nothing before the chains are stitched after placement. They are counted apart and left to
# the later stages.
set file [open $out/reports/place_unconstrained.txt]
set scan_outputs [llength [regexp -all -inline -line {^\s*scan_out\[[0-9]+\]\s*$} [read $file]]]
close $file
set count [expr {$count - $scan_outputs}]
lappend figures unconstrained_endpoints $count unstitched_scan_outputs $scan_outputs
if {$count} {
  lappend faults "$count unconstrained endpoints, listed in $out/reports/place_unconstrained.txt"
}
foreach fault [check_macros] {
  lappend faults "macro: $fault"
}
set supplies [unconnected_supplies]
lappend figures unconnected_supply_pins [llength $supplies]
if {[llength $supplies]} {
  lappend faults "[llength $supplies] supply pins unconnected, first [lindex $supplies 0]"
}
set summary [open $out/reports/place_summary.txt w]
dict for {key value} $figures {
  puts $summary [format "%-24s %s" $key $value]
}
foreach fault $faults {
  puts $summary "FAIL $fault"
}
close $summary
if {[llength $faults] && $::env(FLOW_STRICT)} {
  error "placement checks failed: [join $faults {; }]"
}
