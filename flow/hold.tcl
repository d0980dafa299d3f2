# Hold repair with delay cells
# The platform's dont-use list bars every *xp* cell, and with it the HB delay cells. Hold repair with plain
# buffers took about three buffers for each fill input of the lane and crowded its north-east corner, so the
# slowest flavour's HB cells are freed for this repair alone.

proc repair_hold {setup_margin hold_margin scan_enable_port} {
  set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_R]
  if {![llength $delay_cells]} {
    error "no HB delay cells in the loaded libraries"
  }
  unset_dont_use $delay_cells

  # The scan enable is freed from its case analysis so that the shift paths get their hold repair too.
  unset_case_analysis [get_ports $scan_enable_port]
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
  set_case_analysis 0 [get_ports $scan_enable_port]
  set_dont_use $delay_cells
}

# Insert a delay cell in front of a pin of each path within a hold margin, in rounds
# The cell goes in front of the pin nearest the endpoint that has the setup slack to take it: at a register file's
# read address, a delay cell on the pin itself cost 18.9 ps of setup, since the long path to it ends there too.
# Each round takes up to count paths, one an endpoint, and leaves out those that end on a pin matching skip.
# A path's pins are read before any slack, since a slack query retimes and frees the paths found.
proc path_input_pins {path} {
  set names {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
      lappend names [get_full_name $pin]
    }
  }
  return $names
}

proc hold_fix_pin {names room} {
  foreach name [lreverse $names] {
    if {[get_property [get_pins $name] slack_max] >= $room} {
      return $name
    }
  }
  return ""
}

proc insert_hold_cells {margin rounds count prefix {skip ""}} {
  global fast_corner
  set hold_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
  set setup_room 60.0
  set fast_scene [sta::find_scene [string tolower $fast_corner]]
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends {}
    set blocked 0
    set paths {}
    foreach path [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -slack_max $margin] {
      if {$skip ne "" && [string match $skip [get_full_name [get_property $path endpoint]]]} {
        continue
      }
      lappend paths [path_input_pins $path]
    }
    foreach names $paths {
      set pin [hold_fix_pin $names $setup_room]
      if {$pin eq ""} {
        incr blocked
      } else {
        lappend ends $pin
      }
    }
    if {$blocked} {
      puts "Hold round $round: $blocked paths have no pin with $setup_room ps of setup slack, and keep their miss"
    }
    if {![llength $ends]} {
      break
    }
    foreach name [lsort -unique $ends] {
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      insert_buffer -buffer_cell $hold_cell -net $net -load_pins $pin -buffer_name ${prefix}_$inserted \
        -net_name ${prefix}_net_$inserted
      incr inserted
    }
    puts [format "Hold round %d: %d delay cells, hold WNS at %s now %.1f ps" $round [llength $ends] $fast_corner \
      [sta::time_sta_ui [sta::worst_slack_scene $fast_scene min]]]
  }
  return $inserted
}
