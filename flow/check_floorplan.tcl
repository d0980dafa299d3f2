# Floorplan and scan checks

source flow/common.tcl
set database [expr {$level eq "mkv_top" ? "$out/2_floorplan.odb" : "$out/4_1_stitch.odb"}]
if {[info exists ::env(FLOW_CHECK_DB)]} {
  set database $::env(FLOW_CHECK_DB)
}
if {![file exists $database]} {
  puts "check_floorplan: no database $database, so nothing is judged"
  exit 2
}
read_views [list $slow_corner]
puts "Checking $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set judged 0

if {$level eq "mkv_top"} {
  puts "check_floorplan: judging the top's utilization, lanes, banks, keep-outs, rows, pins and routing layers"
  puts "check_floorplan: lane master from [join $block_lefs {, }]"
} else {
  puts "check_floorplan: judging the lane's utilization, macros, keep-outs, rows, pins, routing layers and scan chains"
}

proc result {name passed figure} {
  puts [format "%-4s %-26s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  incr ::judged
  if {!$passed} {
    incr ::failures
  }
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc by_name {insts} {
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

# Utilization
# The lane is held to its core less the macros, the top to its column less the banks.
set macros [by_name [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
if {$level eq "mkv_top"} {
  set lanes [lmap inst $macros {expr {[[$inst getMaster] getName] in $block_cells ? $inst : [continue]}}]
  set banks [lmap inst $macros {expr {[[$inst getMaster] getName] in $macro_cells ? $inst : [continue]}}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set lane_master [[ord::get_db] findMaster [lindex $block_cells 0]]
  set column [expr {[$die dx] - 2 * [$lane_master getWidth]}]
  set free_area [expr {$column * double([$die dy])}]
  foreach inst $banks {
    set free_area [expr {$free_area - [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
  set utilization [format %.2f [expr {100 * $cell_area / $free_area}]]
  result utilization [expr {$utilization <= 100 * $top_utilization}] \
    "$utilization% of the column's free area, column [microns $column] um (at most [format %.1f [expr {100 * $top_utilization}]]%)"
} else {
  set figures [cell_figures]
  set utilization [dict get $figures utilization_pct]
  result utilization [expr {$utilization >= 100 * $core_utilization}] "$utilization% (at least [format %.0f [expr {100 * $core_utilization}]]%)"
}

# Macros: count, orientation and legality
if {$level eq "mkv_top"} {
  # Expect each lane at its corner, turned so that its pin edge faces the column
  set lane_targets {u_lane0 {north west R0} u_lane1 {south west MX} u_lane2 {south east R180} u_lane3 {north east MY}}
  result lane_count [expr {[llength $lanes] == 4}] "[llength $lanes] lanes (4)"
  foreach inst $lanes {
    set name [$inst getName]
    if {![dict exists $lane_targets $name]} {
      result "lane $name" 0 "not one of [join [dict keys $lane_targets] {, }]"
      continue
    }
    lassign [dict get $lane_targets $name] vertical horizontal orient
    set box [$inst getBBox]
    set at_corner [expr {([$box xMin] == [$die xMin] || $horizontal ne "west") && ([$box xMax] == [$die xMax] || $horizontal ne "east") &&
      ([$box yMin] == [$die yMin] || $vertical ne "south") && ([$box yMax] == [$die yMax] || $vertical ne "north")}]
    result "lane $name" [expr {[$inst getOrient] eq $orient && $at_corner}] \
      "[$inst getOrient] at ([microns [$box xMin]], [microns [$box yMin]]) ($orient, flush with the $vertical-$horizontal corner)"
  }

  # Expect each bank's pins to face the logic strip, so the west banks are mirrored
  result bank_count [expr {[llength $banks] == 4}] "[llength $banks] banks (4)"
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set strip_low [$die xMin]
  set strip_high [$die xMax]
  foreach inst $banks {
    set box [$inst getBBox]
    set west [expr {[$box xMax] <= $middle}]
    set orient [expr {$west ? "MY" : "R0"}]
    if {$west} {
      set strip_low [expr {max($strip_low, [$box xMax])}]
    } else {
      set strip_high [expr {min($strip_high, [$box xMin])}]
    }
    result "bank [$inst getName]" [expr {[$inst getOrient] eq $orient}] \
      "[$inst getOrient] [expr {$west ? "west" : "east"}] of the middle ($orient, pins towards the strip)"
  }
} else {
  # Every macro has its pins on its west edge in R0, so MY turns them east towards the logic.
  result macro_count [expr {[llength $macros] == 4}] "[llength $macros] macros (4)"
  foreach inst $macros {
    set orient [$inst getOrient]
    result "orientation [$inst getName]" [expr {$orient eq "MY"}] "$orient (MY)"
  }
}
set faults [check_macros]
result macro_legality [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults {; }] : "inside the die, on the grid, apart"}]

# Keep-outs round every macro
result halo_setting [expr {$macro_halo >= 2.0}] "$macro_halo um (at least 2.0 um)"
set halo [expr {int(round($macro_halo * $dbu))}]
foreach inst $macros {
  set box [$inst getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= max([$core xMin], [$box xMin] - $halo) && [$area yMin] <= max([$core yMin], [$box yMin] - $halo) &&
        [$area xMax] >= min([$core xMax], [$box xMax] + $halo) && [$area yMax] >= min([$core yMax], [$box yMax] + $halo)} {
      set covered 1
    }
  }
  set near_rows 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] + $halo && [$area xMax] > [$box xMin] - $halo &&
        [$area yMin] < [$box yMax] + $halo && [$area yMax] > [$box yMin] - $halo} {
      incr near_rows
    }
  }
  result "keep-out [$inst getName]" [expr {$covered && !$near_rows}] "blockage [expr {$covered ? "present" : "missing"}], $near_rows rows inside the $macro_halo um halo"
}

# Rows too short for a tap
set short_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] dx] < $min_row_width * $dbu} {
    incr short_rows
  }
}
result short_rows [expr {!$short_rows}] "$short_rows rows under $min_row_width um"

# Find the edge that a pin box touches
proc pin_edge {box} {
  set die $::die
  foreach edge {west east south north} touches [list [expr {[$box xMin] == [$die xMin]}] [expr {[$box xMax] == [$die xMax]}] \
      [expr {[$box yMin] == [$die yMin]}] [expr {[$box yMax] == [$die yMax]}]] {
    if {$touches} {
      return $edge
    }
  }
  return inside
}

if {$level eq "mkv_top"} {
  # Pins by group: requests west and results east on M6, the rest on M7 in the logic strip
  set pin_groups {
    requests {req*} west M6
    results {res*} east M6
    updates {upd_*} south M7
    clock {clk} south M7
    reset {rst_n} south M7
    ring {ring_*} north M7
    scan {scan_en test_mode scan_in* scan_out*} north M7
  }
  set placed {}
  set strays {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set group ""
    foreach {label patterns edge layer} $pin_groups {
      foreach pattern $patterns {
        if {$group eq "" && [string match $pattern $name]} {
          set group $label
        }
      }
    }
    if {$group eq ""} {
      lappend strays $name
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend placed $group [list $name [[$box getTechLayer] getName] [pin_edge $box] \
          [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  result pin_groups [expr {![llength $strays]}] [expr {[llength $strays] ? "[llength $strays] pins in no group, first [lindex $strays 0]" : "every signal pin in a group"}]
  foreach {label patterns edge layer} $pin_groups {
    set pins [expr {[dict exists $placed $label] ? [dict get $placed $label] : {}}]
    set wrong {}
    foreach pin $pins {
      lassign $pin name pin_layer pin_side x y
      set in_strip [expr {$edge in {west east} || ($x >= $strip_low && $x <= $strip_high)}]
      if {$pin_layer ne $layer || $pin_side ne $edge || !$in_strip} {
        lappend wrong "$name on $pin_layer at the $pin_side edge ([microns $x], [microns $y])"
      }
    }
    set where [expr {$edge in {west east} ? "$edge edge" : "$edge edge in the logic strip"}]
    result "pins $label" [expr {[llength $pins] && ![llength $wrong]}] [expr {[llength $wrong] ?
      "[llength $wrong] of [llength $pins] off the $where or off $layer, first [lindex $wrong 0]" :
      "[llength $pins] on $layer along the $where"}]
  }

  # Expect the clock at the south midpoint, below the H-tree's root
  set clock_figure "clk missing"
  set clock_ok 0
  if {[dict exists $placed clock]} {
    lassign [lindex [dict get $placed clock] 0] name pin_layer pin_side x y
    set offset [expr {abs($x - $middle)}]
    set clock_ok [expr {$pin_side eq "south" && $offset <= 1.5 * $dbu}]
    set clock_figure "$pin_side edge at x [microns $x], [microns $offset] um from the midpoint (at most 1.5 um)"
  }
  result clock_midpoint $clock_ok $clock_figure
} else {
  # Pins: signals on the east edge, the clock at the middle of the south edge
  set wrong {}
  set clock_ok 0
  set clock_figure "clk missing"
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$bterm getName] eq "clk"} {
          set middle [expr {([$die xMin] + [$die xMax]) / 2}]
          set offset [expr {abs($x - $middle)}]
          set pitch [[$box getTechLayer] getPitchX]
          set clock_ok [expr {$layer eq $clock_pin_layer && [$box yMin] == [$die yMin] && $offset <= $pitch}]
          set clock_figure "$layer at x [microns $x], [microns $offset] um from the middle, y [microns [$box yMin]]"
        } elseif {$layer ne $signal_pin_layer || [$box xMax] != [$die xMax]} {
          lappend wrong "[$bterm getName] on $layer at ([microns $x], [microns $y])"
        }
      }
    }
  }
  result clock_pin $clock_ok "$clock_figure ($clock_pin_layer, south middle)"
  result signal_pins [expr {![llength $wrong]}] [expr {[llength $wrong] ? "[llength $wrong] off the east edge or off $signal_pin_layer, first [lindex $wrong 0]" : "all on $signal_pin_layer along the east edge"}]
}

# Routing layers: nothing of the level above its limit
# The lane routes to M5, the top to M7, and no macro of the top may use M6 or M7, where the top's long wires run.
set layer_limit [expr {$level eq "mkv_top" ? "M7" : "M5"}]
set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $max_level} {
        incr above
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $max_level} {
        incr above
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        incr above
      }
    }
  }
}
result routing_layers [expr {$max_routing_layer eq $layer_limit && !$above}] \
  "$min_routing_layer to $max_routing_layer, $above shapes above it (limit $layer_limit)"
if {$level eq "mkv_top"} {
  set six [[$tech findLayer M6] getRoutingLevel]
  set high {}
  foreach master [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
    set top_level 0
    set master_object [[ord::get_db] findMaster $master]
    foreach mterm [$master_object getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
          }
        }
      }
    }
    foreach box [$master_object getObstructions] {
      if {[$box getTechLayer] ne "NULL"} {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
    if {$top_level >= $six} {
      lappend high "$master to [[$tech findRoutingLayer $top_level] getName]"
    }
  }
  result macro_layers [expr {![llength $high]}] [expr {[llength $high] ? [join $high {, }] : "lanes and banks below M6"}]
}

# Scan: every flop a scan flop on scan_en, and the lane's stitched chains
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  } elseif {[string match SDF* $master]} {
    lappend scan_flops $inst
  }
}
result scan_flops [expr {!$plain && [llength $scan_flops]}] "[llength $scan_flops] scan flops, $plain plain flops"
if {$level eq "mkv_top"} {
  puts [format "%-4s %-26s %s" note chains "the top's chains are stitched after placement and are not judged here"]
} else {
  # Tell a synchronizer first stage that the stitch left out, with its scan input on its own data input
  proc left_out {inst} {
    return [expr {[string match $::sync_first_stage [$inst getName]] &&
      [[$inst findITerm SI] getNet] eq [[$inst findITerm D] getNet]}]
  }

  # Follow a net through buffers and inverters to the scan inputs and scan outputs that it reaches
  proc chain_next {net} {
    set flops {}
    set ports {}
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        if {![left_out $inst]} {
          lappend flops $inst
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lassign [chain_next [$output getNet]] more_flops more_ports
            lappend flops {*}$more_flops
            lappend ports {*}$more_ports
          }
        }
      }
    }
    return [list $flops $ports]
  }

  # Find each flop's clock through buffers, inverters and clock gates
  set flop_clock {}
  foreach clock [lsort -unique $scan_chain_clocks] {
    set nets [list [[$block findBTerm $clock] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master]} {
          dict lappend flop_clock $inst $clock
        } elseif {[regexp {^(BUF|INV|ICG|HB)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }

  # Count each clock's flops that belong on a chain
  set first_stages [lmap inst $scan_flops {expr {[string match $sync_first_stage [$inst getName]] ? $inst : [continue]}}]
  set domain {}
  foreach inst $scan_flops {
    if {[string match $sync_first_stage [$inst getName]]} {
      continue
    }
    set clocks [expr {[dict exists $flop_clock $inst] ? [lsort -unique [dict get $flop_clock $inst]] : {}}]
    dict incr domain [expr {[llength $clocks] == 1 ? $clocks : "none"}]
  }

  # Chains of the specification's table, section Scan: four on clk, then one on ring_clk
  set chain_table {0 clk 1 clk 2 clk 3 clk 4 ring_clk}
  result chain_setting [expr {$scan_chain_clocks eq [dict values $chain_table]}] "scan_chain_clocks {$scan_chain_clocks} ({[dict values $chain_table]})"

  # Walk each chain from its scan input
  set on_chain {}
  set stitched 0
  set broken {}
  set long {}
  set mixed {}
  set staged {}
  dict for {index clock} $chain_table {
    set input [$block findBTerm "scan_in\[$index\]"]
    set flops {}
    set fault ""
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      set fault "no scan_in\[$index\] net"
      set next {}
      set ports {}
    } else {
      lassign [chain_next [$input getNet]] next ports
    }
    while {$fault eq "" && [llength $next] == 1 && ![dict exists $on_chain [lindex $next 0]]} {
      set flop [lindex $next 0]
      dict set on_chain $flop $index
      lappend flops $flop
      lassign [chain_next [[$flop findITerm QN] getNet]] next ports
    }
    if {$fault eq "" && [llength $next] > 1} {
      set fault "forks to [llength $next] scan inputs after [llength $flops] flops"
    } elseif {$fault eq "" && [llength $next] == 1} {
      set fault "meets [[lindex $next 0] getName] twice"
    } elseif {$fault eq "" && ([llength $ports] != 1 || [lindex $ports 0] ne "scan_out\[$index\]")} {
      set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "scan_in\[$index\]"}]
      set fault "ends at $last after [llength $flops] flops, [expr {[llength $ports] ? "on [join $ports {, }]" : "on no scan output"}]"
    }

    # Hold the chain to its clock's even share of the domain
    set chains_of_clock [llength [lsearch -all -exact [dict values $chain_table] $clock]]
    set count [expr {[dict exists $domain $clock] ? [dict get $domain $clock] : 0}]
    set shortest [expr {$count / $chains_of_clock}]
    set longest [expr {($count + $chains_of_clock - 1) / $chains_of_clock}]
    set clocks [lsort -unique [concat {*}[lmap flop $flops {expr {[dict exists $flop_clock $flop] ? [dict get $flop_clock $flop] : "none"}}]]]
    set stages [lmap flop $flops {expr {[string match $sync_first_stage [$flop getName]] ? [$flop getName] : [continue]}}]
    if {$fault ne ""} {
      lappend broken "chain $index $fault"
    } else {
      incr stitched
    }
    if {[llength $flops] < $shortest || [llength $flops] > $longest} {
      lappend long "chain $index [llength $flops] flops ($shortest to $longest)"
    }
    if {[llength $flops] && $clocks ne $clock} {
      lappend mixed "chain $index on [join $clocks { and }] ($clock)"
    }
    if {[llength $stages]} {
      lappend staged "chain $index holds [join $stages {, }][expr {[lindex $stages end] eq [[lindex $flops end] getName] ? " at its end" : ""}]"
    }
    puts [format "     chain %-2d %-9s %5d flops, share %d to %d, %s" $index $clock [llength $flops] $shortest $longest \
      [expr {$fault eq "" ? "to scan_out\[$index\]" : $fault}]]
  }
  set off_chain [expr {[llength $scan_flops] - [dict size $on_chain] - [llength [lmap inst $first_stages {expr {[left_out $inst] ? $inst : [continue]}}]]}]
  if {![dict size $on_chain]} {
    set broken [list "no scan input reaches a scan flop, so the lane is not stitched"]
  }
  result chain_count [expr {$stitched == [dict size $chain_table]}] \
    "$stitched of [dict size $chain_table] chains from scan_in to scan_out[expr {[llength $broken] ? ", [lindex $broken 0]" : ""}]"
  result chain_lengths [expr {![llength $long]}] [expr {[llength $long] ? "[llength $long] off their share, [join $long {; }]" :
    "every chain within its clock's even share ([join [lmap {clock count} $domain {string cat "$clock $count"}] {, }] flops)"}]
  result chain_clocks [expr {![llength $mixed]}] [expr {[llength $mixed] ? [join $mixed {; }] : "each chain on its own clock"}]
  result chain_first_stages [expr {![llength $staged]}] [expr {[llength $staged] ? [join $staged {; }] :
    "[llength $first_stages] synchronizer first stages, none on a chain"}]
  result chain_coverage [expr {!$off_chain}] "$off_chain scan flops on no chain, [dict size $on_chain] on chains"
}

if {$failures} {
  puts "check_floorplan: $failures of $judged checks failed on $database"
  exit 1
}
puts "check_floorplan: all $judged checks passed on $database"
