# H-tree placement and balancing

proc by_name {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Collect rows and fixed cells once
proc tree_obstacles {} {
  global tree_rows tree_fixed
  set tree_rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend tree_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  set tree_fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      set box [$inst getBBox]
      lappend tree_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc spot_free {x_low y_low x_high y_high} {
  global tree_fixed
  foreach box $tree_fixed {
    lassign $box xl yl xh yh
    if {$x_low < $xh && $xl < $x_high && $y_low < $yh && $yl < $y_high} {
      return 0
    }
  }
  return 1
}

# Find a free row spot for a cell centred near (x, y)
# With a mirror axis, the spot's mirror image must be free too, so that both cells can be placed as a pair.
# Only the reach nearest rows are searched.
proc find_spot {master x y {axis ""} {reach 20}} {
  global tree_rows
  set width [$master getWidth]
  set height [$master getHeight]
  set rows [lsort -real -index 0 [lmap row $tree_rows {
    lassign $row xl yl xh yh
    if {$xh - $xl < $width || $x < $xl || $x > $xh} continue
    list [expr {abs(($yl + $yh) / 2.0 - $y)}] {*}$row
  }]]
  foreach row [lrange $rows 0 [expr {$reach - 1}]] {
    lassign $row distance xl yl xh yh orient site
    set first [expr {$xl + round(($x - $width / 2.0 - $xl) / double($site)) * $site}]
    for {set index 0} {$index < 120} {incr index} {
      set step [expr {$index % 2 ? -($index + 1) / 2 : $index / 2}]
      set x_low [expr {$first + $step * $site}]
      if {$x_low < $xl || $x_low + $width > $xh || ![spot_free $x_low $yl [expr {$x_low + $width}] $yh]} {
        continue
      }
      if {$axis ne ""} {
        set mirror_low [expr {2 * $axis - $x_low - $width}]
        if {![spot_free $mirror_low $yl [expr {$mirror_low + $width}] $yh]} {
          continue
        }
      }
      return [list $x_low $yl $orient]
    }
  }
  error "no free spot for [$master getName] near ($x, $y)"
}

proc place_cell {name master spot status} {
  global tree_fixed
  lassign $spot x y orient
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  if {$status eq "FIRM"} {
    set box [$inst getBBox]
    lappend tree_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $inst
}

proc mirror_spot {spot master axis} {
  lassign $spot x y orient
  set mirrored [dict get {R0 MY MX R180 MY R0 R180 MX} $orient]
  return [list [expr {2 * $axis - $x - [$master getWidth]}] $y $mirrored]
}

proc clock_net_create {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Clock a macro pin from a buffer of its own on the parent net of the nearest register leaf
proc hang_on_leaf {iterm top master_name index} {
  set block [ord::get_db_block]
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance inf
  foreach net [nets_below $top {^BUF}] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [drives_only_buffers $net]} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf for [$macro getName]"
  }
  set parent [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clkbuf_${index}_macro]
  set net [clock_net_create clknet_[$buffer getName]]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$macro getBBox]
  set width [[$buffer getMaster] getWidth]
  set gap [expr {int(2.0 * [$block getDbUnitsPerMicron])}]
  if {$x - [$box xMin] > [$box xMax] - $x} {
    set buffer_x [expr {[$box xMax] + $gap}]
  } else {
    set buffer_x [expr {[$box xMin] - $gap - $width}]
  }
  $buffer setLocation $buffer_x [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts "Clocked [$macro getName] from [$buffer getName] on [$parent getName]"
}

# Clock each sink far from its leaf through a chain of buffers from the leaf's input net
# The tree builder can hang a lone sink on a leaf across the die. The ring clock's first tree did so with the
# lanes' ring reset registers, whose clock pins then saw 226 ps of slew at the typical corner. Each chain has one
# buffer a limit's length of wire, the last beside the sink.
proc split_far_sinks {top limit master_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set reach [expr {$limit * $dbu}]
  set count 0
  foreach net [nets_below $top {^BUF}] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [drives_only_buffers $net]} {
      continue
    }
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set parent [[$leaf findITerm A] getNet]
    lassign [[$leaf findITerm A] getAvgXY] found start_x start_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $start_x) + abs($y - $start_y)}]
      if {$distance <= $reach} {
        continue
      }
      set stages [expr {int(ceil($distance / $reach))}]
      set input $parent
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set spot_x [expr {$start_x + $fraction * ($x - $start_x)}]
        set spot_y [expr {$start_y + $fraction * ($y - $start_y)}]
        set spot [find_spot $master $spot_x $spot_y "" 40]
        set inst [place_cell clkbuf_far_${count}_$stage $master $spot PLACED]
        set output [clock_net_create clknet_[$inst getName]]
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $output
        set input $output
      }
      $iterm connect $input
      puts [format "Clocked %s through %d buffers, %.1f um from its leaf %s" \
        [[$iterm getInst] getName] $stages [expr {$distance / double($dbu)}] [$leaf getName]]
      incr count
    }
  }
  return $count
}

# Split each leaf of more than a limit of sinks between two buffers of its master
# The tree builder keeps its sink clusters on the free registers' tree, but left leaves of up to 24 sinks on the
# gated trees, and the far sinks of those with 18 to 24 saw up to 79 ps of slew at the typical corner against 60.
# The sinks are cut at the median of their wider spread, and each buffer moves to the centre of its half.
proc split_crowded_leaves {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [drives_only_buffers $net]} {
      continue
    }
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    if {[llength $sinks] <= $limit} {
      continue
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -real -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    set clone [odb::dbInst_create $block [$leaf getMaster] [$leaf getName]_split]
    set output [clock_net_create [$net getName]_split]
    [$clone findITerm A] connect [[$leaf findITerm A] getNet]
    [$clone findITerm Y] connect $output
    foreach sink [lrange $sinks $half end] {
      [lindex $sink 0] connect $output
    }
    foreach inst [list $leaf $clone] part [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
      set box [$inst getBBox]
      $inst setLocation [expr {int($x - [$box getDX] / 2)}] [expr {int($y - [$box getDY] / 2)}]
      $inst setPlacementStatus PLACED
    }
    incr count
  }
  return $count
}

# Measure the late arrival at the slow corner and the early one at the fast corner
proc arrival_range {pins} {
  set figures {}
  foreach {label property} {late arrival_max_rise early arrival_min_rise} {
    set values {}
    foreach pin $pins {
      set value [get_property $pin $property]
      if {$value ne "" && abs($value) < 1e6} {
        lappend values $value
      }
    }
    if {![llength $values]} {
      error "no clock arrival at [llength $pins] pins"
    }
    set values [lsort -real $values]
    dict set figures $label [list [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
  }
  return $figures
}

# Read one figure of a level's summary report
proc summary_figure {file key} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$key\\s+(\\S+)" $text -> value]} {
    error "$file has no $key"
  }
  return $value
}
