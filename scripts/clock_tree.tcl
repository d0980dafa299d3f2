# Clock tree of the flat top

set check_name clock_tree
set script [info script]
source [file dirname $script]/check_common.tcl
source [file dirname $script]/../flow/boxes.tcl

# Measure a net's drawn wire on each layer, and the part of it outside the H-tree's layers and pin allowance
# A shape may lie below the H-tree's layers only where every part of it is within reach um of a pin of its net,
# and never above them. Gives the lengths by layer, the via count, the shape count and the shapes outside, in um.
proc routed_layers {net levels reach} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {round($reach * $dbu)}]
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  lassign $levels low_level high_level
  set lengths {}
  set vias 0
  set shapes 0
  set outside {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list $lengths $vias $shapes $outside]
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [odb::dbWirePathShape_shape_get $item]
      set box [$shape getBox]
      set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
      incr shapes
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set bottom [[$via getBottomLayer] getRoutingLevel]
        set top [[$via getTopLayer] getRoutingLevel]
        set name [$via getName]
        incr vias
      } else {
        set bottom [[$shape getTechLayer] getRoutingLevel]
        set top $bottom
        set name [[$shape getTechLayer] getName]
        dict set lengths $name [expr {([dict exists $lengths $name] ? [dict get $lengths $name] : 0.0) + $length}]
      }
      if {$bottom >= $low_level && $top <= $high_level} {
        continue
      }
      set near [expr {![llength [uncovered [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $pins]]}]
      if {!$near || $top > $high_level} {
        lappend outside [list $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $length]
      }
    }
  }
  return [list $lengths $vias $shapes $outside]
}

# Report the routed layers of the H-tree
# OpenROAD runs this part alone, on the top's routed database, started by the timer's run below. The H-tree's nets
# are found from each lane's tap, the buffer that drives its clock pin, up through the buffers to the clk port's
# net. The tap's own net to the lane and the clk port's net are left out.
if {[info commands ord::get_db] ne ""} {
  set check_name "clock_tree layers"
  set clock [setting CHECK_CLOCK clk]
  set lane_master [setting LANE_MASTER mkv_lane]
  set layer_names [setting HTREE_LAYERS "M6 M7"]
  set reach [setting PIN_REACH 1.0]
  set block [read_checked_db [setting CHECK_DB build/mkv_top/6_final.odb]]
  set levels [lmap name $layer_names {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
      cannot_run "no layer $name"
    }
    $layer getRoutingLevel
  }]
  set levels [list [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels]]
  puts [format "%s: allowance below %s: wire and vias whose every part lies within %.2f um of a pin of their net,\
    for the via stacks and access stubs down to the buffers' M1 pins; none above %s" \
    $check_name [lindex $layer_names 0] $reach [lindex $layer_names end]]

  # Walk up from each lane's clock pin to the clk port's net
  set lanes [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} continue
    $inst getName
  }]]
  if {![llength $lanes]} {
    cannot_run "no instance of $lane_master in the database"
  }
  set htree {}
  foreach lane $lanes {
    set iterm [[$block findInst $lane] findITerm $clock]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    set reached 0
    for {set step 0} {$net ne "NULL" && $step < 20} {incr step} {
      if {[llength [$net getBTerms]]} {
        set reached 1
        break
      }
      if {$step} {
        dict set htree [$net getName] $net
      }
      set driver [$net getFirstOutput]
      set input [expr {$driver eq "NULL" ? "NULL" : [[$driver getInst] findITerm A]}]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    if {!$reached || $step < 2} {
      puts "$check_name: an H-tree net above $lane/$clock cannot be found, no buffers lead up to the $clock port"
      incr check_misses
    }
  }
  puts "$check_name: [dict size $htree] H-tree nets to [llength $lanes] lanes of [$block getName]"

  # Judge each net's wire off the H-tree's layers
  foreach name [lsort [dict keys $htree]] {
    lassign [routed_layers [dict get $htree $name] $levels $reach] lengths vias shapes outside
    if {!$shapes} {
      puts "$check_name: $name has no routed wire"
      incr check_misses
      continue
    }
    set figures [lmap layer [lsort [dict keys $lengths]] {format "%s %.2f" $layer [dict get $lengths $layer]}]
    puts "$check_name: $name [join $figures {  }] um drawn, $vias vias"
    foreach shape [lrange $outside 0 2] {
      puts [format "%s:   off its layers: %s at (%.3f, %.3f) um, %.2f um" $check_name {*}$shape]
    }
    judge "$name off [join $layer_names -]" [tcl::mathop::+ 0.0 {*}[lmap shape $outside {lindex $shape 3}]] um <= 0
  }
  finish
}

source [file dirname $script]/flat_design.tcl
set corner [setting CHECK_CORNER SS]
set clock [setting CHECK_CLOCK clk]
set insertion_limit [setting INSERTION_LIMIT 595]
set skew_limit [setting SKEW_LIMIT 100]
set spread_limit [setting SPREAD_LIMIT 15]
set check_name "clock_tree $corner"
set lanes [read_flat_design $corner func]

# Collect the late arrival of the rising edge at every register of the clock
# Clock gates are left out because they sit ahead of their registers by design.
set arrivals {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    incr unclocked
    continue
  }
  lappend arrivals [list [get_full_name $pin] $arrival]
}
if {![llength $arrivals]} {
  cannot_run "no register is clocked by $clock"
}
if {$unclocked} {
  puts "$check_name: $unclocked register clock pins have no arrival"
  incr check_misses
}
set arrivals [lsort -real -index 1 $arrivals]
lassign [lindex $arrivals 0] early_pin early
lassign [lindex $arrivals end] late_pin late
puts [format "%s: %d registers on %s, earliest %.1f ps at %s, latest %.1f ps at %s" \
  $check_name [llength $arrivals] $clock $early $early_pin $late $late_pin]

# Report the worst slew at the registers' clock pins
set slews [lsort -real -index 1 [lmap entry $arrivals {
  list [lindex $entry 0] [get_property [get_pins [lindex $entry 0]] slew_max]
}]]
lassign [lindex $slews end] slow_pin slow
puts [format "%s: worst clock slew %.1f ps at %s" $check_name $slow $slow_pin]

# Split the registers between the top and each lane
foreach part [concat top $lanes] {
  dict set parts $part {}
}
foreach entry $arrivals {
  set part [lindex [split [lindex $entry 0] /] 0]
  if {$part ni $lanes} {
    set part top
  }
  dict lappend parts $part [lindex $entry 1]
}
dict for {part values} $parts {
  if {![llength $values]} {
    puts "$check_name: no $clock register in $part"
    incr check_misses
    continue
  }
  puts [format "%s:   %-8s %6d registers, %7.1f to %7.1f ps" $check_name $part [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Read each lane's tap at the cells behind its clock pin
set taps {}
foreach lane $lanes {
  set loads [get_pins -quiet -of_objects [get_nets $lane/$clock] -filter "direction == input"]
  set values [lmap pin $loads {get_property $pin arrival_max_rise}]
  if {![llength $values]} {
    puts "$check_name: no cell behind $lane/$clock"
    incr check_misses
    continue
  }
  set tap [expr {[tcl::mathfunc::max {*}$values]}]
  puts [format "%s: tap of %s %.1f ps at %d pins" $check_name $lane $tap [llength $values]]
  lappend taps $tap
}

judge "insertion delay" $late ps <= $insertion_limit
judge "flat skew, top and lanes" [expr {$late - $early}] ps <= $skew_limit
if {[llength $taps] == [llength $lanes]} {
  judge "spread of the lane taps" [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}] ps <= $spread_limit
}

# Read the H-tree's routed layers in OpenROAD
# The timer holds no layout, so this script runs again in OpenROAD for that part (see above). Placed netlists
# (CHECK_PARASITICS=none) have no routed layout, so their runs read no layers.
if {[setting CHECK_PARASITICS extracted] eq "none"} {
  puts "$check_name: note: no routed layout belongs to placed netlists, so the H-tree's layers are not read"
} else {
  puts "$check_name: reading the H-tree's layers in OpenROAD"
  set failed [catch {exec [setting OPENROAD openroad] -no_init -no_splash -exit $script 2>@1} output]
  set lines [lsearch -all -inline [split $output \n] "clock_tree layers:*"]
  foreach line $lines {
    puts $line
  }
  set verdict [lindex $lines end]
  if {$failed && [regexp {: FAIL \(([0-9]+) figures? miss} $verdict -> count]} {
    incr check_misses $count
  } elseif {$failed || $verdict ne "clock_tree layers: PASS"} {
    set reason [lindex [lsearch -all -inline -not $lines "*FAIL (cannot run)"] end]
    if {$reason eq ""} {
      set reason [lindex [split [string trim $output] \n] end]
    }
    cannot_run "the H-tree's layers could not be read: [regsub {^clock_tree layers: } $reason {}]"
  }
}
finish
