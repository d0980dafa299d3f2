# Clock-pin slew at TT

source flow/common.tcl
set db_file $::env(FLOW_SLEW_DB)
set parasitics $::env(FLOW_SLEW_PARASITICS)
set enforce $::env(FLOW_SLEW_ENFORCE)

# Load TT alone, which sign-off judges and the stages do not load
# The wires are the stages' placement estimates, global routing's from the database's guides, or a SPEF.
read_views {TT}
read_db $out/$db_file
set_wire_parasitics
set ::clock_tree_built 1
read_constraints $sdc_func
if {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
} elseif {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "spef"} {
  read_spef $::env(FLOW_SLEW_SPEF)
} else {
  error "unknown parasitics '$parasitics', placement, global_routing or spef"
}

# Sort the flip-flops' clock pins, which sign-off's limit counts (14,401 at the top), from those of macros and lanes
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set register_pins [get_full_name $pin] 1
}

# Read every input pin on the clocks' trees, through buffers, inverters and clock gates
set block [ord::get_db_block]
set rows {}
foreach port $clock_slew_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  set count 0
  foreach net [nets_below [$bterm getNet] {^(BUF|INV|ICG|CKINV)}] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name [$iterm getName]
      set slew [get_property [get_pins $name] slew_max]
      if {$slew eq "" || ![string is double -strict $slew]} {
        error "no slew at $name"
      }
      if {[dict exists $register_pins [get_full_name [get_pins $name]]] && ![[[$iterm getInst] getMaster] isBlock]} {
        set kind register
      } elseif {[regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
        set kind buffer
      } else {
        set kind other
      }
      lappend rows [list $port $name $slew $kind]
      incr count
    }
  }
  if {!$count} {
    error "no clock pin found below $port"
  }
}

# Report, and fail over slew_estimate_limit on a flip-flop where FLOW_SLEW_ENFORCE is 1
# The limit stands below sign-off's to leave room for what routing adds (the level's settings).
set rows [lsort -real -decreasing -index 2 $rows]
if {[lsearch -exact -index 3 $rows register] < 0} {
  error "no flip-flop clock pin found on the clock trees of $db_file"
}
set over [lmap row $rows {if {[lindex $row 3] ne "register" || [lindex $row 2] <= $slew_estimate_limit} continue; set row}]
set report_file $out/reports/clock_slew_tt_[file tail [file rootname $db_file]].txt
set report [open $report_file w]
puts $report "Clock-pin slew at TT on $db_file, $parasitics estimates, limit $slew_estimate_limit ps"
puts $report [format "pins %d, register clock pins over the limit %d" [llength $rows] [llength $over]]
foreach kind {register other buffer} {
  set listed [lsearch -all -inline -exact -index 3 $rows $kind]
  if {![llength $listed]} {
    puts $report "no $kind pins"
    continue
  }
  puts $report [format "%s pins %d, worst %.1f ps" $kind [llength $listed] [lindex $listed 0 2]]
  foreach row [lrange $listed 0 14] {
    puts $report [format "  %-8s %7.1f  %s" [lindex $row 0] [lindex $row 2] [lindex $row 1]]
  }
}
close $report
puts [exec cat $report_file]
if {[llength $over] && $enforce} {
  error "[llength $over] register clock pins over $slew_estimate_limit ps of slew at TT on $db_file"
}
