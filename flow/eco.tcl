# Timing ECO on the routed database
# The routed wires are extracted and timed at both corners. Setup is repaired by swapping cells on failing paths
# to the fastest flavour, which keeps every wire, then slew by repair_design and setup by sizing, and hold by a
# delay cell in front of each failing pin. Every other cell is locked, so only new and resized cells move, and
# only their nets are routed again.

source flow/common.tcl

# Read the H-tree's layers and nets where the level has one
if {[info exists ::env(FLOW_HTREE)]} {
  source $::env(FLOW_HTREE)
}
source flow/hold.tcl
read_views $corners
read_db $out/5_2_route.odb
# The router's markers of this stage; the path ECO, which uses its procedures, sets its own file
set ::eco_drc_report $out/reports/eco_drc.rpt
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
apply_dont_use
set block [ord::get_db_block]

# Time the extracted layout
# The routed database is extracted in a session of its own, which leaves this one's wiring whole. With constrain
# set, the SDC is read on the extracted wires, as sign-off reads it: the port budgets count from the register
# nearest the mean clock arrival, which the SDC picks as it is read, so it must see the extracted clock tree. The
# SPEF is read again after the SDC, since the SDC's port loads are timed wrongly until it is.
proc time_extracted {label db {constrain 0}} {
  global out corners sdc_func
  file mkdir $out/eco
  exec env FLOW_EXTRACT_DB=$db FLOW_EXTRACT_SPEF=$out/eco/$label.spef openroad -no_init -exit flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner [string tolower $corner] $out/eco/$label.spef
  }
  if {$constrain} {
    read_constraints $sdc_func
    foreach corner $corners {
      read_spef -corner [string tolower $corner] $out/eco/$label.spef
    }
  }
  set figures {}
  foreach corner $corners {
    foreach {key value} [report_slack $label $corner] {
      lappend figures ${corner}_$key $value
    }
  }
  return $figures
}
set ::clock_tree_built 1
set before [time_extracted routed $out/5_2_route.odb 1]


# Keep each cell's place, master, placement status and signal nets
proc cell_places {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getWidth] [$inst getPlacementStatus] \
      [lsort -unique $nets]]
  }
  return $cells
}

set cells [cell_places]

# Repair setup by threshold flavour alone
# Each flavour of a cell has the same outline and pins, so a swap needs no new wires. repair_timing on the
# extracted wires crashed the lane's first ECO (signal 11), and with global routes in memory it stopped with
# RSZ-0074, so the swaps are made here, cell by cell along the failing paths.
# Registers, latches and clock gates keep their flavour: after swapped flops, the lane's ECO route stopped on
# their pins with DRT-1231, a pin without an access point.
proc fastest_flavour {master_name} {
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master_name]} {
    return ""
  }
  if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name -> stem]} {
    return ${stem}SL
  }
  return ""
}
proc swap_failing_paths {rounds} {
  global slow_corner
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set swaps {}
    foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || [get_property $cell is_hierarchical]} {
          continue
        }
        set name [get_full_name $cell]
        set faster [fastest_flavour [get_property [get_lib_cells -of_objects $cell] name]]
        if {$faster ne "" && [llength [get_lib_cells -quiet */$faster]]} {
          dict set swaps $name $faster
        }
      }
    }
    if {![dict size $swaps]} {
      break
    }
    dict for {name faster} $swaps {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$faster] 0]
      incr swapped
    }
    puts [format "Swap round %d: %d cells to SLVT, setup WNS at %s now %.1f ps" $round [dict size $swaps] $slow_corner \
      [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene [string tolower $slow_corner]] max]]]
  }
  return $swapped
}
# The lane's ECO was still gaining 3 ps a round when eight rounds ended.
set swapped [swap_failing_paths 16]
puts "Swapped $swapped cells to SLVT"

# Repair slew, then setup by sizing alone
# On the extracted wires, repair_design and a sizing-only repair_timing run; with buffering and cloning the
# resizer crashed the lane's first ECO (signal 11). The resized and new cells are legalized below.
repair_drivers
repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning -skip_pin_swap

# Repair hold with a delay cell in front of a pin of each path within the hold margin, at the fast corner
# A level may set a wider margin for the ECO alone (eco_hold_margin).
# The first ECO repaired to half the margin, and sign-off then found 1.7 ps of hold missing on the lane.
if {![info exists eco_hold_margin]} {
  set eco_hold_margin $hold_margin
}
set hold_fixes [insert_hold_cells $eco_hold_margin 4 400 eco_hold]
puts "Inserted $hold_fixes delay cells for hold"

# Legalize the new and resized cells, unroute their nets, the nets of removed cells and those with router markers,
# and route again
# A new net has no parasitics until it is extracted, so its wire counts as ideal here, which only adds to the
# hold repair. Every old cell is locked, so only new and resized cells move.
proc reroute_changes {cells marker_file} {
  global fill_cells
  set block [ord::get_db_block]
  remove_fillers
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "PLACED" && \
        [lindex [dict get $cells $name] 1] == [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
    }
  }
  pull_off_blocks
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $cells $name] 2]
    }
  }

  # Unroute every net on a new, moved or widened cell
  set changed 0
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]} {
      lassign [dict get $cells $name] location width
      if {$location eq [$inst getLocation] && $width == [[$inst getMaster] getWidth]} {
        continue
      }
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }

  # Unroute every net that a removed cell was on
  # Removing a buffer (remove_buffers, or repair_timing's buffer removal) merges its input and output nets into one,
  # which keeps the wires of the net that remains, and those end at the removed buffer's pin. Whatever drives it,
  # the merged net must lose them, or the detailed router stops on its unreached pin (DRT-0206).
  # Fillers, which have no signal net, are left out of the count.
  set removed 0
  dict for {name place} $cells {
    if {![llength [lindex $place 3]] || [$block findInst $name] ne "NULL"} {
      continue
    }
    incr removed
    foreach net_name [lindex $place 3] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set touched $net_name $net
      }
    }
  }
  puts "ECO removed $removed cells"

  # Route again, without its non-default rule, every net on which the detailed router left a marker
  # In the lane's first clean route, the only markers left were Rect Only ones where a clock net at double width
  # met a via or a pin on M4 or M5. The H-tree's nets keep their rule, which covers only its own layers.
  set htree [expr {[info commands htree_nets] ne "" ? [htree_nets] : {}}]
  set marked 0
  if {$marker_file ne "" && [file exists $marker_file]} {
    set file [open $marker_file]
    set text [read $file]
    close $file
    foreach line [regexp -all -inline -line {^\s*srcs:.*$} $text] {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          error "the router's marker names net $name, which the database does not hold"
        }
        if {![dict exists $touched [$net getName]]} {
          incr marked
        }
        if {$net ni $htree} {
          $net setNonDefaultRule NULL
        }
        dict set touched [$net getName] $net
      }
    }
  }
  puts "Found $marked more nets with router markers"
  puts "ECO changed $changed cells and touched [dict size $touched] nets"

  # Route the touched nets again, or every signal net
  # At the top, 1,204 new and moved cells among the routed wires of the logic strip left 3,479 markers after the
  # incremental route, and its passes stopped gaining from the fifth on (top-route-8). A level that sets
  # eco_reroute_limit has every signal net's wires removed once more cells than that have changed, or once the
  # incremental route fails; the clock nets keep theirs. The guides are made again for every net but the
  # H-tree's (see route_globally).
  set full [expr {[info exists ::eco_reroute_limit] && $changed > $::eco_reroute_limit}]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {!$full} {
    route_globally
    if {![route_touched] && [info exists ::eco_reroute_limit]} {
      set full 1
    }
  }
  set rerouted [dict size $touched]
  if {$full} {
    set rerouted [expr {$rerouted + [unroute_signal_nets]}]
    puts "ECO unrouted $rerouted nets, every signal net among them"
    route_globally
    detailed_route -output_drc $::eco_drc_report -droute_end_iter 24 -verbose 1
  } else {
    puts "ECO unrouted $rerouted nets"
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  return [list $changed $rerouted $marked [drt::detailed_route_num_drvs]]
}

# Route globally the nets without wires, but the H-tree's
# A global route gives an H-tree net that has lost its wires the layers of the other clock nets. Each such net is
# marked special for the route, which the global router leaves out, so it keeps the guides of the global routing
# stage on the H-tree's layers, and the detailed router then routes it there on its own (see route_htree_alone).
proc route_globally {} {
  set kept {}
  if {[info commands htree_nets] ne ""} {
    foreach net [htree_nets] {
      if {[$net getWire] ne "NULL"} {
        continue
      }
      if {![llength [$net getGuides]]} {
        error "H-tree net [$net getName] has neither wires nor guides"
      }
      $net setSpecial
      lappend kept $net
    }
  }
  set_layer_adjustments
  global_route -allow_congestion
  foreach net $kept {
    $net clearSpecial
  }
  if {[llength $kept]} {
    puts "Left [llength $kept] H-tree nets to their guides on the H-tree's layers"
    route_htree_alone [file rootname $::eco_drc_report]_htree.rpt 24
  }
}

# Route the nets without wires, keeping the others
# A pin that the router finds no access to stops it (DRT-1231), on cells that the ECO may not have touched. The
# wires of every net on that cell are then removed as well, and the route runs again. Gives 1 once the route has
# ended without markers, and 0 where it has not or, at a level with eco_reroute_limit, where its attempts ran out.
proc route_touched {} {
  set limit [expr {[info exists ::eco_reroute_limit] ? 3 : 6}]
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::eco_drc_report -droute_end_iter 24 -verbose 1} message]} {
      break
    }
    if {![regexp {Pin (\S+)/[^/\s]+ does not have access point} [exec tail -n 40 $::env(FLOW_LOG)] -> cell]} {
      error "ECO detailed route failed: $message"
    }
    if {$attempt >= $limit} {
      if {![info exists ::eco_reroute_limit]} {
        error "ECO detailed route failed: $message"
      }
      puts "Route attempt $attempt stopped at $cell, the last of $limit"
      return 0
    }
    puts "Route attempt $attempt stopped at $cell, which loses its wires too"
    unroute_cell $cell
    route_globally
  }
  set left [drt::detailed_route_num_drvs]
  if {$left} {
    puts "The incremental route left $left markers"
    return 0
  }
  return 1
}

# Remove the wires of every signal net, and give their count
proc unroute_signal_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc unroute_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    error "the router names cell $name, which the database does not hold"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

lassign [reroute_changes $cells $out/reports/route_drc.rpt] changed rerouted marked violations
write_stage 5_3_eco.odb
set after [time_extracted eco $out/5_3_eco.odb]

# Repair slew again on the rerouted wires until none is over
# The new wires of the first round can leave a pin over the limit, which only their extraction shows.
set slew_rounds 0
while {[set slew_over [sta::max_slew_violation_count]] && $slew_rounds < 3 && !$violations} {
  incr slew_rounds
  puts "Slew round $slew_rounds: $slew_over pins over the limit on the rerouted wires"
  set cells [cell_places]
  repair_drivers
  lassign [reroute_changes $cells ""] round_changed round_rerouted round_marked violations
  incr changed $round_changed
  incr rerouted $round_rerouted
  write_stage 5_3_eco.odb
  set after [time_extracted eco $out/5_3_eco.odb]
}
puts "Pins over the slew limit after the ECO: $slew_over"

# Swap again on the rerouted wires if setup misses at the slow corner
# A swap keeps every wire, so the swapped layout needs no route, only a new extraction for its report.
# The lane's rerouted ECO ended 0.06 ps short at SS on one list link (run lane-route-5).
set late_swaps 0
if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene [string tolower $slow_corner]] max]] < 0} {
  set late_swaps [swap_failing_paths 8]
  incr swapped $late_swaps
  write_stage 5_3_eco.odb
  set after [time_extracted eco $out/5_3_eco.odb]
}
puts "Swapped $late_swaps cells to SLVT on the rerouted wires"

# Report both timings
set summary [open $out/reports/eco_summary.txt w]
puts $summary [format "%-24s %s" slvt_swaps $swapped]
puts $summary [format "%-24s %s" slvt_swaps_rerouted $late_swaps]
puts $summary [format "%-24s %s" hold_delay_cells $hold_fixes]
puts $summary [format "%-24s %s" moved_or_new_cells $changed]
puts $summary [format "%-24s %s" rerouted_nets $rerouted]
puts $summary [format "%-24s %s" marked_nets $marked]
puts $summary [format "%-24s %s" router_violations $violations]
puts $summary [format "%-24s %s" slew_rounds $slew_rounds]
puts $summary [format "%-24s %s" slew_over_pins $slew_over]
foreach {key value} $before {
  puts $summary [format "%-24s %s" routed_$key $value]
}
foreach {key value} $after {
  puts $summary [format "%-24s %s" eco_$key $value]
}
close $summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $out/reports/eco_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $out/reports/eco_hold_ends.txt
if {$violations && $::env(FLOW_STRICT)} {
  error "$violations routing violations after the ECO, listed in $::eco_drc_report"
}
