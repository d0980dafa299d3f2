# Scan inputs in functional mode
#
# Proves, on the final netlists, that with scan_en at 0 a value at a lane's scan_in pin reaches no register's next
# state, no SRAM and no output other than a scan output. The top's functional constraints rest on this for the one
# exception that they make at the lanes' scan_in pins (flow/sdc/mkv_top.func.sdc). The proof has three parts:
#   1. From each of the lane's scan_in pins, every load reached through buffers and inverters is the SI pin of a
#      flip-flop, or a scan_out port.
#   2. At each such flip-flop, SE is driven from the lane's scan_en port through buffers and an even number of
#      inverters, and in the top each lane's scan_en pin likewise from the top's scan_en port, which the functional
#      constraints hold at 0.
#   3. The flip-flop's next state, as its Liberty states it, is the same for SI at 0 and at 1 whenever SE is 0.
# A cell counts as a buffer or an inverter only if its Liberty function is its one input or that input's inverse.

set check_name scan_in_func
source [file dirname [info script]]/check_common.tcl
set lane_db [setting CHECK_DB build/mkv_lane/6_final.odb]
set top_db [setting CHECK_TOP_DB build/mkv_top/6_final.odb]
set corner SS
set ::check_misses 0

set ::env(FLOW_HOME) [setting FLOW_HOME /opt/orfs/flow]
if {![file isdirectory $::env(FLOW_HOME)/platforms/asap7]} {
  cannot_run "no ASAP7 platform under $::env(FLOW_HOME)"
}
source flow/platform.tcl
foreach file [concat [list $lane_db $top_db] [cell_libs $corner]] {
  if {![file exists $file]} {
    cannot_run "no $file"
  }
}

# Read each cell's output functions and flip-flop next state from the Liberty text
set functions [dict create]
set inputs [dict create]
set next_states [dict create]
foreach file [cell_libs $corner] {
  if {[string match *.gz $file]} {
    set text [exec zcat $file]
  } else {
    set channel [open $file]
    set text [read $channel]
    close $channel
  }
  set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?[A-Za-z0-9_]+"?\s*\)} $text]
  lappend starts [list [string length $text] [string length $text]]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    lassign [lindex $starts $index] first last
    regexp {cell\s*\(\s*"?([A-Za-z0-9_]+)} [string range $text $first $last] -> cell
    set body [string range $text $last [lindex $starts [expr {$index + 1}] 0]]
    set pin ""
    foreach {match name function state direction} [regexp -all -inline \
        {pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)|\sfunction\s*:\s*"([^"]*)"|next_state\s*:\s*"([^"]*)"|direction\s*:\s*"?(input)"?} $body] {
      if {$name ne ""} {
        set pin $name
      } elseif {$direction ne ""} {
        dict lappend inputs $cell $pin
      } elseif {$function ne ""} {
        dict set functions $cell $pin $function
      } elseif {$state ne ""} {
        dict set next_states $cell $state
      }
    }
  }
}
if {![dict size $functions] || ![dict size $next_states]} {
  cannot_run "no cell functions read from the $corner Liberty files"
}
puts "$check_name: read [dict size $functions] cells with functions and [dict size $next_states] flip-flops from Liberty"

# Tell the kind of a cell: "buffer" or "inverter" with its input pin, or "other"
# A flip-flop's output function names its internal state, which is not an input, so it counts as "other".
proc signal_cell {master_name} {
  if {![dict exists $::functions $master_name] || ![dict exists $::inputs $master_name] ||
      [dict exists $::next_states $master_name]} {
    return other
  }
  set outputs [dict get $::functions $master_name]
  if {[dict size $outputs] != 1} {
    return other
  }
  set function [string map {" " ""} [lindex [dict values $outputs] 0]]
  set cell_inputs [dict get $::inputs $master_name]
  if {[regexp {^\(?([A-Za-z0-9_]+)\)?$} $function -> input] && $input in $cell_inputs} {
    return [list buffer $input]
  }
  if {[regexp {^\(?!\(?([A-Za-z0-9_]+)\)?\)?$} $function -> input] && $input in $cell_inputs} {
    return [list inverter $input]
  }
  return other
}

# Evaluate a Liberty expression for one assignment of its variables
proc evaluate {expression values} {
  set tcl [string map {"!" "!" "*" " && " "+" " || " "&" " && " "|" " || " "'" ""} $expression]
  foreach {name value} $values {
    set tcl [regsub -all "\\m$name\\M" $tcl $value]
  }
  return [expr $tcl]
}

# Tell whether a flip-flop's next state ignores SI while SE is 0
proc ignores_si {master_name} {
  if {![dict exists $::next_states $master_name]} {
    return 0
  }
  set state [dict get $::next_states $master_name]
  if {![regexp {\mSI\M} $state] || ![regexp {\mSE\M} $state]} {
    return 0
  }
  foreach d {0 1} {
    if {[evaluate $state [list SE 0 SI 0 D $d]] != [evaluate $state [list SE 0 SI 1 D $d]]} {
      return 0
    }
  }
  return 1
}

# Follow a net forward through buffers and inverters, listing the other loads reached
proc forward_loads {net} {
  set loads {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set kind [signal_cell $master]
      if {[lindex $kind 0] in {buffer inverter}} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } else {
        lappend loads [list pin $inst [[$iterm getMTerm] getName] $master]
      }
    }
  }
  return $loads
}

# Follow a pin's net back through buffers and inverters to a port, giving the port and the count of inversions
proc backward_port {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list "" $inversions]
    }
    set inst [$driver getInst]
    set kind [signal_cell [[$inst getMaster] getName]]
    if {[lindex $kind 0] ni {buffer inverter}} {
      return [list "[$inst getName] ([[$inst getMaster] getName])" $inversions]
    }
    if {[lindex $kind 0] eq "inverter"} {
      incr inversions
    }
    set net [[$inst findITerm [lindex $kind 1]] getNet]
  }
  return [list "" $inversions]
}

# Part 1 to 3 on the lane
puts "$check_name: reading $lane_db"
read_db $lane_db
set block [ord::get_db_block]
set scan_inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}
}]]
if {![llength $scan_inputs]} {
  cannot_run "the lane has no scan_in ports"
}
set flops [dict create]
foreach name $scan_inputs {
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    cannot_run "$name has no net"
  }
  set counts [dict create flops 0 ports 0]
  foreach load [forward_loads $net] {
    if {[lindex $load 0] eq "port"} {
      if {![string match scan_out* [lindex $load 1]]} {
        puts "$check_name: $name reaches the output [lindex $load 1]"
        incr ::check_misses
      }
      dict incr counts ports
      continue
    }
    lassign $load -> inst pin master
    if {$pin ne "SI" || ![ignores_si $master]} {
      puts "$check_name: $name reaches [$inst getName]/$pin ($master), which is not the SI pin of a flip-flop that ignores SI while SE is 0"
      incr ::check_misses
      continue
    }
    dict set flops [$inst getName] $inst
    dict incr counts flops
  }
  puts [format "%s: %-12s reaches %d flip-flop SI pins and %d scan outputs" $check_name $name \
    [dict get $counts flops] [dict get $counts ports]]
}
if {![dict size $flops]} {
  cannot_run "no flip-flop found behind the lane's scan_in ports"
}
foreach {name inst} $flops {
  lassign [backward_port [$inst findITerm SE]] source inversions
  if {$source ne "scan_en" || $inversions % 2} {
    puts "$check_name: $name/SE comes from '$source' through $inversions inversions, not from scan_en"
    incr ::check_misses
  }
}
puts "$check_name: SE of [dict size $flops] flip-flops traced to scan_en"

# Part 2 on the top
puts "$check_name: reading $top_db"
set top_database [odb::dbDatabase_create]
odb::read_db $top_database $top_db
set block [[$top_database getChip] getBlock]
set lanes 0
foreach inst [$block getInsts] {
  if {![string match u_lane* [$inst getName]]} {
    continue
  }
  incr lanes
  lassign [backward_port [$inst findITerm scan_en]] source inversions
  if {$source ne "scan_en" || $inversions % 2} {
    puts "$check_name: [$inst getName]/scan_en comes from '$source' through $inversions inversions, not from scan_en"
    incr ::check_misses
  }
}
if {$lanes != 4} {
  cannot_run "expected four lanes in the top, found $lanes"
}
puts "$check_name: scan_en of $lanes lanes traced to the top's scan_en"
finish
