# Path ECO on the routed database

source flow/common.tcl

# Read the H-tree's layers and nets where the level has one
if {[info exists ::env(FLOW_HTREE)]} {
  source $::env(FLOW_HTREE)
}

# The timing ECO's procedures (extraction, cell places, the incremental route), read without running its stage
proc source_procs {file names} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^proc\s+(\S+)} $command -> name] && $name in $names} {
      uplevel #0 $command
      lappend found $name
    }
    set command ""
  }
  foreach name $names {
    if {$name ni $found} {
      error "no procedure $name in $file"
    }
  }
}
source_procs flow/eco.tcl {time_extracted cell_places reroute_changes route_globally route_touched unroute_signal_nets
  unroute_cell}
# The router's markers of this stage, apart from the timing ECO's
set ::eco_drc_report $out/reports/path_eco_drc.rpt

# Settings
# The timing ECO's slew rounds buffer the long nets from the request port buffers to the request queues along their
# route over a lane, and the move off the blocks then carries each new buffer to its loads. Every round so adds a
# pair in front of the last, and top-signoff-3 missed setup at SS by 93.3 ps behind such chains of up to ten
# buffers a cell apart. Chains on paths within chain_slack of a miss are removed here, and their drivers sized up.
# Chained buffers stand a cell or two apart, each driving only the next.
set chain_reach 3.0
set chain_slack 10.0
# The driver of a removed chain then drives the chain's whole net, about 35 fF over 160 um
set chain_driver BUFx6f
set rounds 2

# Read and time the routed database
read_views $corners
read_db $out/5_3_eco.odb
set_wire_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
apply_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1

# Time the extracted wires under the constraints, read after them as sign-off reads them
set before [time_extracted path_routed $out/5_3_eco.odb 1]

# The sizes of a cell's function and flavour that repair may use, from the smallest in area
proc size_ladder {master} {
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
    return {}
  }
  if {![regexp {^([A-Z0-9]+)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $master -> stem flavour]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells -quiet */${stem}x*_ASAP7_75t_$flavour] {
    if {![get_property $cell dont_use]} {
      dict set sizes [get_property $cell name] [get_property $cell area]
    }
  }
  return [lmap pair [lsort -real -index 1 [lmap {name area} $sizes {list $name $area}]] {lindex $pair 0}]
}

# The next larger size of a cell, or "" for the largest
proc next_size {master} {
  set ladder [size_ladder $master]
  set index [lsearch -exact $ladder $master]
  if {$index < 0 || $index + 1 >= [llength $ladder]} {
    return ""
  }
  return [lindex $ladder [expr {$index + 1}]]
}

proc inst_distance {a b} {
  global dbu
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

# The leaf cells of a path, in order, without repeats
proc path_cells {path} {
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[lindex $names end] ne $name} {
      lappend names $name
    }
  }
  return $names
}

# Remove the chained buffers of each path near a setup miss at SS, and size up each chain's driver that is a buffer
# Gives the names of the sized drivers and the count of removed buffers. The net that each removal leaves behind
# is routed again by reroute_changes, which finds it from the removed cells, whatever drives it.
proc remove_chains {} {
  global block chain_reach chain_slack chain_driver
  set remove {}
  set drivers {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $chain_slack] {
    set names [path_cells $path]
    set chain 0
    for {set index 0} {$index + 1 < [llength $names]} {incr index} {
      set name [lindex $names $index]
      set inst [find_inst $name]
      set next [find_inst [lindex $names [expr {$index + 1}]]]
      set chained [expr {$inst ne "NULL" && $next ne "NULL" && [string match BUF* [[$inst getMaster] getName]] && \
        [string match BUF* [[$next getMaster] getName]] && [inst_distance $inst $next] <= $chain_reach}]
      if {$chained} {
        set output [$inst getFirstOutput]
        set loads [lsearch -all -inline -not -exact [lmap iterm [[$output getNet] getITerms] {
          expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : ""}
        }] ""]
        set chained [expr {[llength $loads] == 1 && [[$output getNet] getBTerms] eq ""}]
      }
      if {$chained} {
        if {!$chain && $index > 0} {
          dict set drivers [lindex $names [expr {$index - 1}]] 1
        }
        dict set remove $name 1
        set chain 1
      } else {
        set chain 0
      }
    }
  }
  set removed [dict keys $remove]
  if {[llength $removed]} {
    remove_buffers {*}[get_cells $removed]
    set left [lsearch -all -inline -not -exact [lmap name $removed {expr {[find_inst $name] eq "NULL" ? "" : $name}}] ""]
    if {[llength $left]} {
      error "remove_buffers kept [llength $left] of the chained buffers, first [lindex $left 0]"
    }
  }
  set sized {}
  foreach name [dict keys $drivers] {
    if {[dict exists $remove $name]} {
      continue
    }
    set master [[[find_inst $name] getMaster] getName]
    if {![regexp {^BUFx([0-9]+)f?_ASAP7_75t_(L|R|SL)$} $master -> size flavour]} {
      continue
    }
    lappend sized $name
    set target ${chain_driver}_ASAP7_75t_$flavour
    set ladder [size_ladder $master]
    if {[lsearch -exact $ladder $master] < [lsearch -exact $ladder $target]} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
    }
  }
  puts "Removed [llength $removed] chained buffers near setup misses, and sized [llength $sized] chain drivers up to $chain_driver"
  return [list $sized [llength $removed]]
}

# A cell of the database by its name in timing, whose brackets the database may hold escaped
proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# The nets with a pin over its Liberty slew limit at SS
proc slow_nets {} {
  set nets {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scene [string tolower $::slow_corner]
  set text [sta::redirect_string_end]
  foreach {-> name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $text] {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$net ne ""} {
      lappend nets [get_full_name $net]
    }
  }
  return [lsort -unique $nets]
}

proc slow_drivers {} {
  set cells {}
  foreach net [slow_nets] {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] == 1} {
      lappend cells [get_full_name [get_cells -of_objects $driver]]
    }
  }
  return [lsort -unique $cells]
}

# The cells on port nets with a pin over its Liberty slew limit at SS
# Such a net's driver lies outside the die, so its wires are only routed again.
proc slow_port_loads {} {
  set loads {}
  foreach net [slow_nets] {
    if {[llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
      lappend loads [get_full_name [get_cells -of_objects $pin]]
    }
    puts "Port net $net is over its slew limit, and its wires are routed again"
  }
  return $loads
}

# Size up each slow driver a step at a time on its extracted net until its pins are within the limit
# The H-tree's buffers keep their size, since its four taps must see the same cells, and the lanes' sign-off takes
# no larger driver than its leaves.
proc size_slow_drivers {} {
  set fixed {}
  if {[info commands htree_nets] ne ""} {
    foreach net [htree_nets] {
      foreach iterm [$net getITerms] {
        lappend fixed [[$iterm getInst] getName]
      }
    }
  }
  set sized {}
  for {set step 1} {$step <= 6} {incr step} {
    set cells [slow_drivers]
    set grown 0
    foreach name $cells {
      if {$name in $fixed} {
        puts "Driver $name of the H-tree keeps its size"
        continue
      }
      set master [get_property [get_lib_cells -of_objects [get_cells $name]] name]
      set next [next_size $master]
      if {$next eq ""} {
        puts "Driver $name ($master) of a net over its slew limit cannot grow"
        continue
      }
      replace_cell [get_cells $name] [lindex [get_lib_cells */$next] 0]
      dict set sized $name $next
      incr grown
    }
    puts "Slew step $step: [llength $cells] drivers over, $grown sized up"
    if {!$grown} {
      break
    }
  }
  return [dict keys $sized]
}

# Change, route and extract in rounds until nothing is left to change
set figures [dict create removed_buffers 0 changed_drivers 0 moved_or_new_cells 0 rerouted_nets 0 router_violations 0]
set after $before
set written 0
set violations 0
for {set round 1} {$round <= $rounds} {incr round} {
  set cells [cell_places]
  lassign [remove_chains] chain_drivers removed
  set slew_drivers [size_slow_drivers]
  set port_loads [expr {$round == 1 ? [slow_port_loads] : {}}]
  set changes [lsort -unique [concat $chain_drivers $slew_drivers $port_loads]]
  if {![llength $changes] && !$removed} {
    puts "Round $round: nothing to change"
    break
  }

  # Count each chain driver, sized driver and port buffer as changed, so that its nets are routed again
  foreach name $changes {
    dict unset cells $name
  }
  lassign [reroute_changes $cells ""] changed rerouted marked violations
  foreach {key value} [list removed_buffers $removed changed_drivers [llength $changes] moved_or_new_cells $changed \
      rerouted_nets $rerouted] {
    dict incr figures $key $value
  }
  dict set figures router_violations $violations
  write_stage 5_4_path_eco.odb
  set written 1
  set after [time_extracted path_eco $out/5_4_path_eco.odb]
  if {$violations} {
    break
  }
}

# Repair hold on the extracted wires, and route only the new cells' nets
# The timing ECO repairs hold before its route, with each new net's wire counted as ideal, and routes every signal
# net again once it has changed more cells than the level's reroute limit, so that the repair was timed on wires that
# are gone: on top-route-15 that route took hold at FF from +3.4 ps to -28.3 ps. Here a delay cell goes in front of a
# pin of each path within the hold margin at the fast corner on this stage's extraction, and only the new cells' nets
# are routed again. The route falls back to every signal net only where the incremental one fails, as in the ECO.
source flow/hold.tcl
set fast_scene [sta::find_scene [string tolower $fast_corner]]
dict set figures hold_rounds 0
dict set figures hold_delay_cells 0
set saved_limit [expr {[info exists ::eco_reroute_limit] ? $::eco_reroute_limit : ""}]
if {$saved_limit ne ""} {
  set ::eco_reroute_limit 1000000000
}
while {!$violations && [dict get $figures hold_rounds] < 2 && \
    [sta::time_sta_ui [sta::worst_slack_scene $fast_scene min]] < 0} {
  dict incr figures hold_rounds
  set cells [cell_places]
  set inserted [insert_hold_cells $hold_margin 2 400 path_eco_hold_[dict get $figures hold_rounds]]
  puts "Hold round [dict get $figures hold_rounds]: $inserted delay cells on the extracted wires"
  if {!$inserted} {
    break
  }
  dict incr figures hold_delay_cells $inserted
  lassign [reroute_changes $cells ""] changed rerouted marked violations
  dict incr figures moved_or_new_cells $changed
  dict incr figures rerouted_nets $rerouted
  dict set figures router_violations $violations
  write_stage 5_4_path_eco.odb
  set written 1
  set after [time_extracted path_eco $out/5_4_path_eco.odb]
}
if {$saved_limit ne ""} {
  set ::eco_reroute_limit $saved_limit
}

if {!$written} {
  write_stage 5_4_path_eco.odb
}

# Report the figures before and after
foreach {key value} $before {
  dict set figures routed_$key $value
}
foreach {key value} $after {
  dict set figures path_eco_$key $value
}
set summary [open $out/reports/path_eco_summary.txt w]
dict for {key value} $figures {
  puts $summary [format "%-24s %s" $key $value]
}
close $summary
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $out/reports/path_eco_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $out/reports/path_eco_hold_ends.txt
if {$violations && $::env(FLOW_STRICT)} {
  error "$violations routing violations after the path ECO, listed in $::eco_drc_report"
}
