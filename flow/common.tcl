# Shared flow procedures for OpenROAD stages

set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source flow/platform.tcl
source flow/$level/setup.tcl
file mkdir $out/reports
set_thread_count 8
source $platform_dir/liberty_suppressions.tcl

# Read technology, cells, macros and blocks
proc read_views {corner_list} {
  global tech_lef cell_lefs macro_lefs macro_libs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  foreach lef [block_lefs_present] {
    read_lef $lef
  }
  define_corners {*}[lmap corner $corner_list {string tolower $corner}]
  foreach corner $corner_list {
    set name [string tolower $corner]
    foreach lib [concat [cell_libs $corner] $macro_libs [block_libs_present $corner]] {
      read_liberty -corner $name $lib
    }
  }
}

# Blocks' views exist only once the block has its abstract
proc block_lefs_present {} {
  if {![info exists ::block_lefs]} {
    return {}
  }
  return $::block_lefs
}

proc block_libs_present {corner} {
  if {[info commands ::block_libs] eq ""} {
    return {}
  }
  return [block_libs $corner]
}

# Set wire parasitics for estimates
proc set_wire_parasitics {} {
  global rc_file
  source $rc_file

  # Give the power layers the extraction rules' resistance, which the platform leaves at zero.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
  set_wire_rc -clock -layer M5
}

# Set the global router's layer adjustments, one figure for every routing layer or a figure for each layer
proc set_layer_adjustments {} {
  global layer_adjustment min_routing_layer max_routing_layer
  if {[llength $layer_adjustment] == 1} {
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
    return
  }
  foreach {layer value} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $value
  }
}

# Keep cells out of repair
proc apply_dont_use {} {
  foreach pattern $::dont_use_cells {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# Make object queries fail when they match nothing, so no constraint is lost unseen
proc strict_queries {} {
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    if {[info commands ::loose_$command] ne ""} {
      continue
    }
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::loose_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
}

# Read one level's constraints
proc read_constraints {sdc} {
  strict_queries
  puts "Reading $sdc"
  source $sdc
}

# Report setup and hold slack at one corner
proc report_slack {stage corner} {
  set scene [sta::find_scene [string tolower $corner]]
  set figures {}
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    puts [format "%s %s %s: WNS %.1f ps, TNS %.1f ps" $stage $corner $check $worst $tns]
    lappend figures ${check}_wns_ps [format %.1f $worst] ${check}_tns_ps [format %.1f $tns]
  }
  return $figures
}

# Check that every macro is placed and fixed inside the die, on the grid, clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [expr {max(1, int([[ord::get_db_tech] getManufacturingGrid]))}]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "$name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $faults
}

# List supply pins on no net
proc unconnected_supplies {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend found [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $found
}

# Count endpoints without a constraint, from check_setup
proc unconstrained_endpoints {report} {
  check_setup -verbose -unconstrained_endpoints > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $text -> count]} {
    return $count
  }
  return 0
}

# Measure cells, taps and macros
proc cell_figures {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  return [list cells $cells cell_area_um2 [format %.1f $cell_area] tap_area_um2 [format %.1f $tap_area] \
    macro_area_um2 [format %.1f $macro_area] core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.2f [expr {100 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]] \
    slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]]
}

# Place pins on an edge at the given coordinates along it, each reaching depth um into the die
proc place_edge_pins {pins edge layer_name coordinates depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[[[ord::get_db_tech] findLayer $layer_name] getWidth] / double($dbu)}]
  set size [expr {$edge in {west east} ? [list $depth $width] : [list $width $depth]}]
  foreach pin $pins along $coordinates {
    switch $edge {
      west {set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $along]}
      east {set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $along]}
      south {set location [list $along [expr {[$die yMin] / double($dbu) + $depth / 2}]]}
      north {set location [list $along [expr {[$die yMax] / double($dbu) - $depth / 2}]]}
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size -force_to_die_boundary -placed_status
  }
}

# Spread pins evenly over a list of track coordinates, with a free track between pins at least
proc spread_over_tracks {pins edge layer_name low high depth tracks label} {
  set count [llength $pins]
  set step [expr {$count > 1 ? double([llength $tracks] - 1) / ($count - 1) : 0}]
  if {[llength $tracks] < $count || ($count > 1 && $step < 2)} {
    error "$edge edge from $low to $high um has [llength $tracks] free $layer_name tracks for $count pins"
  }
  set coordinates {}
  for {set index 0} {$index < $count} {incr index} {
    lappend coordinates [lindex $tracks [expr {$count > 1 ? int(round($index * $step)) : [llength $tracks] / 2}]]
  }
  place_edge_pins $pins $edge $layer_name $coordinates $depth
  puts [format "Placed %d pins on %s along the %s edge from %.1f to %.1f um, one each %.1f %s" \
    $count $layer_name $edge $low $high $step $label]
}

# Spread pins evenly over one stretch of an edge, one pin per track at most
proc spread_pins {pins edge layer_name low high depth} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  set offset [expr {[lindex $tracks 0] / double($dbu)}]
  set pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
  set first [expr {int(ceil(($low - $offset) / $pitch))}]
  set last [expr {int(floor(($high - $offset) / $pitch))}]
  set stretch {}
  for {set track $first} {$track <= $last} {incr track} {
    lappend stretch [expr {$offset + $track * $pitch}]
  }
  spread_over_tracks $pins $edge $layer_name $low $high $depth $stretch tracks
}

# Expand port patterns into port names in the given order
proc ports_in_order {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
        lappend group [$bterm getName]
      }
    }
    if {![llength $group]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Write the stage database
# Repair slew, capacitance, fanout and long wires, with a margin on each limit
# The routed wires come out slower than the estimates that the repair reads: with no margin, the lane's routed ECO
# left 8 pins over Liberty's slew limit and the top's 302, worst on long nets from its ports to the lanes.
# A level that sets max_wire_length to 0 gets no wire limit. A level may also set repair_max_slew, a slew limit
# on every pin for the repair alone, since a hardened block's view gives its input pins none.
proc repair_drivers {} {
  global slew_margin cap_margin max_wire_length repair_max_slew keep_port_nets
  if {[info exists repair_max_slew]} {
    set_max_transition $repair_max_slew [current_design]
  }
  if {[info exists keep_port_nets] && $keep_port_nets} {
    set_dont_touch [port_nets]
  }
  if {$max_wire_length > 0} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
  } else {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  }
}

# The nets between the signal ports, clocks left out, and their port buffers
proc port_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set net [[$block findBTerm [get_name $port]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]]} {
      lappend nets [get_nets [$net getName]]
    }
  }
  return $nets
}

# Move the cells that stand deep over a block towards the cells that they serve
# The resizer puts a hold buffer at its driver's pin and a wire buffer along the net's route, so on a net from a
# port beyond a lane, both land over the lane, and legalization then carries them to the nearest row, up to 48 um
# from driver and loads (top-grt-7). Each unfixed cell whose centre lies more than pull_depth um inside a block,
# or anywhere inside a soft blockage unless it is a port's own buffer, moves to its loads outside them, followed
# through other such cells, or, where its loads are ports, to its driver. A block's own pins count as loads. The
# legalizer then finds a site near that point. A level turns this on by setting pull_depth.
proc block_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc soft_blockage_boxes {} {
  set boxes {}
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc depth_inside {boxes x y} {
  set deepest 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set depth [expr {min($x - $x0, $x1 - $x, $y - $y0, $y1 - $y)}]
    set deepest [expr {max($deepest, $depth)}]
  }
  return $deepest
}

proc on_port {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$iterm isClocked] && [llength [$net getBTerms]]} {
      return 1
    }
  }
  return 0
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The pin locations that a cell's output reaches, or that drive its input, through cells over blocks
proc anchor_points {inst direction over} {
  set points {}
  set seen [list [$inst getName]]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {$direction eq "loads" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      foreach other [$net getITerms] {
        if {$direction eq "loads" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
          continue
        }
        set cell [$other getInst]
        if {[lsearch -exact $seen [$cell getName]] >= 0} {
          continue
        }
        lappend seen [$cell getName]
        if {[dict exists $over [$cell getName]]} {
          lappend queue $cell
        } elseif {[[$cell getMaster] isBlock]} {
          lassign [$other getAvgXY] found x y
          if {$found} {
            lappend points [list $x $y]
          }
        } else {
          lappend points [inst_centre $cell]
        }
      }
    }
  }
  return $points
}

proc pull_off_blocks {} {
  global pull_depth
  if {![info exists pull_depth]} {
    return 0
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [block_boxes]
  set soft_boxes [soft_blockage_boxes]
  set over {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set centre [inst_centre $inst]
    if {[depth_inside $boxes {*}$centre] > $pull_depth * $dbu} {
      dict set over [$inst getName] $inst
    } elseif {[depth_inside $soft_boxes {*}$centre] > 0 && ![on_port $inst]} {
      dict set over [$inst getName] $inst
    }
  }
  set moved 0
  dict for {name inst} $over {
    set points [anchor_points $inst loads $over]
    if {![llength $points]} {
      set points [anchor_points $inst driver $over]
    }
    if {![llength $points]} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    if {[depth_inside $boxes $x $y] > $pull_depth * $dbu || [depth_inside $soft_boxes $x $y] > 0} {
      lassign [inst_centre $inst] cx cy
      set nearest [lindex [lsort -real -index 2 [lmap point $points {
        list {*}$point [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
      }]] 0]
      lassign $nearest x y
    }
    set box [$inst getBBox]
    $inst setLocation [expr {int($x - [$box getDX] / 2)}] [expr {int($y - [$box getDY] / 2)}]
    incr moved
  }
  puts "Moved $moved of [dict size $over] cells over blocks towards their loads or drivers"
  return $moved
}

# Legalize, and list every cell that moves farther than a few rows with the net that it drives
# A repair can leave a new buffer over a lane or a bank, far from any row, and legalization then carries it
# away from its driver and its loads. The list names such cells for the stage's report.
# A level may widen the legalizer's reach (legalize_reach, in um across and up).
proc legalize {report} {
  global legalize_reach
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  pull_off_blocks
  set before {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set before [$inst getName] [$inst getLocation]
    }
  }
  if {[info exists legalize_reach]} {
    detailed_placement -max_displacement $legalize_reach
  } else {
    detailed_placement
  }
  set file [open $report a]
  set far 0
  dict for {name location} $before {
    set inst [$block findInst $name]
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
    if {$distance < 10.0} {
      continue
    }
    incr far
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [[$iterm getNet] getName]
      }
    }
    puts $file [format "%-40s %-24s %8.1f um from (%.3f, %.3f) to (%.3f, %.3f), drives %s" $name \
      [[$inst getMaster] getName] $distance [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] $output]
  }
  close $file
  puts "Legalization moved $far cells 10 um or more, listed in $report"
}

proc write_stage {file} {
  global out
  write_db $out/$file
  puts "Wrote $out/$file"
}

# Measure the clock arrival at the registers and memories of one clock, late at the slow corner and early at the fast
proc register_arrivals {clock} {
  set figures {}
  set pins [get_pins -quiet -of_objects [get_cells -quiet *] -filter "is_register_clock == 1"]
  foreach {label property} {late arrival_max_rise early arrival_min_rise} {
    set values {}
    foreach pin $pins {
      if {[get_name [get_property $pin clocks]] ne $clock} {
        continue
      }
      set value [get_property $pin $property]
      if {$value ne ""} {
        lappend values $value
      }
    }
    if {![llength $values]} {
      continue
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend figures ${clock}_${label}_min_ps [format %.1f [lindex $values 0]] ${clock}_${label}_max_ps [format %.1f [lindex $values end]] \
      ${clock}_${label}_mean_ps [format %.1f $mean] ${clock}_${label}_spread_ps [format %.1f [expr {[lindex $values end] - [lindex $values 0]}]]
  }
  return $figures
}

# Walk a clock's nets from one net down through buffers and, if asked, clock gates
proc nets_below {top through} {
  set found {}
  set nets [list $top]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp $through [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Tell whether a net feeds buffers alone
proc drives_only_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}
