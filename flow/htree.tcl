# H-tree placement and balancing

source [file dirname [info script]]/boxes.tcl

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

# Find a free row spot for a cell nearest (x, y), also in rows that do not reach x
# A point in a channel without rows, beside a lane's pin, otherwise takes the nearest row that spans its x, which
# can lie beyond the lane.
proc find_spot_near {master x y} {
  global tree_rows
  set width [$master getWidth]
  set candidates {}
  foreach row $tree_rows {
    lassign $row xl yl xh yh
    if {$xh - $xl < $width} {
      continue
    }
    set near_x [expr {min(max($x, $xl + $width / 2.0), $xh - $width / 2.0)}]
    set near_y [expr {($yl + $yh) / 2.0}]
    lappend candidates [list [expr {abs($near_x - $x) + abs($near_y - $y)}] $near_x $near_y]
  }
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 39] {
    lassign $candidate distance near_x near_y
    if {![catch {find_spot $master $near_x $near_y "" 1} spot]} {
      return $spot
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
        set spot [find_spot_near $master $spot_x $spot_y]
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

# Cut a leaf's sinks at the median of their wider spread until each part has at most a limit of sinks and spans
# at most reach on each side of its bounding box
proc cut_sinks {sinks limit reach} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || ([llength $sinks] <= $limit && max($dx, $dy) <= $reach)} {
    return [list $sinks]
  }
  set sinks [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [cut_sinks [lrange $sinks 0 [expr {$half - 1}]] $limit $reach] \
    [cut_sinks [lrange $sinks $half end] $limit $reach]]
}

# Drive every leaf of a tree from the centre of its sinks
# A leaf here is a clock net below top, through buffers and clock gates, that feeds at least one cell other than a
# buffer. The tree builder places a leaf's buffer where its own tree branches, and left three gated leaves of 16
# sinks spread over up to 38 um with their BUFx12 35 to 38 um from the sinks' centre; their far sinks saw 64 ps of
# slew at TT against 60 (top-signoff-4). Each leaf's sinks are cut into parts of at most limit sinks within span um
# (see cut_sinks), and each part gets a buffer of master_name, fixed at the free spot nearest its sinks' centre. A
# part keeps the leaf's buffer, the others get copies of it on the same input net (<buffer>_part<n> driving
# <net>_part<n>). A leaf that a clock gate drives keeps the gate, which feeds a buffer for each part, unless the
# gate stands within span / 2 of its sinks' centre and they need no cut. A fixed buffer, a tree's root, stays as it
# is. The cut parts load the leaf's input net, and a placed buffer that then drives more than limit of them becomes
# a parent_name: on a gated tree of 192 registers, a BUFx12 fed 45 parts with 133 ps of slew at TT on their inputs.
# Gives the leaves placed, the buffers added and the parents resized.
proc place_leaves {top limit span master_name parent_name} {
  global tree_fixed
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set reach [expr {$span * $dbu}]
  set leaves {}
  foreach net [nets_below $top {^(BUF|ICG)}] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && ![drives_only_buffers $net]} {
      lappend leaves $net
    }
  }
  set added 0
  set placed 0
  foreach net $leaves {
    set driver [[$net getFirstOutput] getInst]
    set gated [string match ICG* [[$driver getMaster] getName]]
    if {!$gated && [$driver getPlacementStatus] eq "FIRM"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set parts [cut_sinks $sinks $limit $reach]
    if {$gated && [llength $parts] == 1} {
      set box [$driver getBBox]
      set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks])}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / double([llength $sinks])}]
      set gate_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set gate_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {abs($x - $gate_x) + abs($y - $gate_y) <= $reach / 2} {
        continue
      }
    }
    set input [expr {$gated ? $net : [[$driver findITerm A] getNet]}]
    set index [expr {$gated ? 1 : 0}]
    incr placed
    if {[llength $parts] > 1 || $gated} {
      dict set parents [$input getName] $input
    }
    foreach part $parts {
      if {$index == 0} {
        set inst $driver
        if {[$inst getMaster] ne $master} {
          $inst swapMaster $master
        }
      } else {
        set inst [odb::dbInst_create $block $master [$driver getName]_part$index]
        set output [clock_net_create [$net getName]_part$index]
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $output
        foreach sink $part {
          [lindex $sink 0] connect $output
        }
        incr added
      }
      set x [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / double([llength $part])}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / double([llength $part])}]
      lassign [find_spot $master $x $y "" 40] spot_x spot_y orient
      $inst setOrient $orient
      $inst setLocation $spot_x $spot_y
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      lappend tree_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr index
    }
  }

  # Resize the drivers of crowded parents
  set parent [[ord::get_db] findMaster $parent_name]
  set resized 0
  dict for {name net} [expr {[info exists parents] ? $parents : {}}] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] - 1 <= $limit} {
      continue
    }
    set inst [$driver getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"} {
      $inst swapMaster $parent
      incr resized
    }
  }
  return [list $placed $added $resized]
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

# H-tree layers
# The H-tree is routed on these layers alone, from the root's output to each lane's tap, the leaf buffer beside
# its clock pin (see the global routing stage). The root's input, the clk port's net, and each leaf's own net to
# its lane's pin keep the clock layers of every stage. The top's routing stages read this file (FLOW_HTREE in
# flow/flow.mk).
set htree_layers M6-M7

# Find the H-tree's nets, from each lane's tap up through the buffers to the clk port's net
proc htree_nets {} {
  global block_cells
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $block_cells} {
      continue
    }
    set net [[$inst findITerm clk] getNet]
    for {set step 0} {$net eq "NULL" || ![llength [$net getBTerms]]} {incr step} {
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      set input [expr {$driver eq "NULL" ? "NULL" : [[$driver getInst] findITerm A]}]
      if {$input eq "NULL" || $step > 20} {
        error "the clock pin of [$inst getName] does not reach the clk port through buffers"
      }
      if {$step && $net ni $nets} {
        lappend nets $net
      }
      set net [$input getNet]
    }
    if {$step < 2} {
      error "the clock pin of [$inst getName] has no H-tree between its tap and the clk port"
    }
  }
  if {![llength $nets]} {
    error "no lane's clock pin is on an H-tree net"
  }
  return $nets
}

# Block the layers below the H-tree's round each of its pins, outside a window of margin um
# Routed alone, the bar still dropped to a pad buffer's pin through 2.39 um of M5 (top-route-14). The blockages
# reach um from each pin and keep every drop within its window, and the caller removes them after the route.
proc pin_windows {nets margin reach} {
  global htree_layers min_routing_layer
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set inner [expr {round($margin * $dbu)}]
  set outer [expr {round($reach * $dbu)}]
  set windows {}
  set bands {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend windows [list [expr {[$box xMin] - $inner}] [expr {[$box yMin] - $inner}] \
        [expr {[$box xMax] + $inner}] [expr {[$box yMax] + $inner}]]
      lappend bands [list [expr {[$box xMin] - $outer}] [expr {[$box yMin] - $outer}] \
        [expr {[$box xMax] + $outer}] [expr {[$box yMax] + $outer}]]
    }
  }
  set low [[$tech findLayer $min_routing_layer] getRoutingLevel]
  set high [expr {[[$tech findLayer [lindex [split $htree_layers -] 0]] getRoutingLevel] - 1}]
  set blockages {}
  foreach band $bands {
    foreach part [uncovered $band $windows] {
      for {set level $low} {$level <= $high} {incr level} {
        lappend blockages [odb::dbObstruction_create $block [$tech findRoutingLayer $level] {*}$part]
      }
    }
  }
  puts "Blocked [llength $blockages] boxes below $htree_layers round [llength $windows] pins of the H-tree"
  return $blockages
}

# Route the H-tree's nets in a detailed route of their own, and give the count of violations left
# In a route of every net the detailed router leaves its guides wherever that pays. In the top's first route on
# the H-tree's guides it dropped the trunk to M2 to M5 for 7.8 um, 16 to 34 um south of the centre buffer, and
# the bar for 4.8 um, about 45 um west of it (top-route-13). On their own, the H-tree's nets keep to its layers.
# The router takes every net that has guides and no wires, so the guides of the other such nets are held aside
# meanwhile.
proc route_htree_alone {report passes {window ""}} {
  set htree [htree_nets]
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {$net in $htree || [$net getWire] ne "NULL" || ![llength [$net getGuides]]} {
      continue
    }
    dict set held $net [lmap guide [$net getGuides] {
      set box [$guide getBox]
      set entry [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
      $box -delete
      set entry
    }]
    $net clearGuides
  }
  set blockages [expr {$window eq "" ? {} : [pin_windows $htree $window 6.0]}]
  detailed_route -output_drc $report -droute_end_iter $passes -verbose 1
  set left [drt::detailed_route_num_drvs]
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }

  # Give the other nets their guides back
  set box [odb::Rect]
  dict for {net guides} $held {
    foreach entry $guides {
      lassign $entry layer via_layer x0 y0 x1 y1 congested at_term jumper
      $box init $x0 $y0 $x1 $y1
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsConnectedToTerm $at_term
      $guide setIsJumper $jumper
    }
  }
  $box -delete
  puts "Routed the H-tree's [llength $htree] nets on their own, with $left violations left"
  return $left
}
