# Lane clock tree

set block [ord::get_db_block]

# Take the memories' clock pins off the clock for the tree build
# The tree builder would give the memories a macro tree of their own, clocked well apart from the registers, so
# each memory is hung on the nearest register leaf once the tree is built.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin $memory_clock_pins {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend memory_clocks $iterm [[$iterm getNet] getName]
      $iterm disconnect
    }
  }
}

# Build the trees of clk and ring_clk
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Give each memory a clock buffer of its own beside the nearest ungated register leaf
# The buffer hangs on the leaf's parent net, so the memory is clocked at about the registers' time without
# loading a leaf that already drives its registers.
# The replay files hang one level higher. Their read data feeds the replay's region compare and, through the
# consume decode, the list links, and at the leaf's parent they were clocked 32 ps after the registers' mean, which
# left that path 5.7 ps short at SS after the ECO (run lane-route-4). Their inputs had 90 ps to spare.
set memory_clock_lift {fakeregfile_64x64 1}
set dbu [$block getDbUnitsPerMicron]
set memory_buffers 0
foreach {iterm root} $memory_clocks {
  set inst [$iterm getInst]
  dict lappend memory_pins $inst $iterm
  dict set memory_roots $inst $root
}
dict for {inst iterms} $memory_pins {
  lassign [[lindex $iterms 0] getAvgXY] found x y
  set best {}
  set best_distance inf
  set root_net [[$block findBTerm [dict get $memory_roots $inst]] getNet]
  foreach net [nets_below $root_net {^BUF}] {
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
    error "no register leaf for [$inst getName]"
  }
  set parent [[$best findITerm A] getNet]
  set master_name [[$inst getMaster] getName]
  set lift [expr {[dict exists $memory_clock_lift $master_name] ? [dict get $memory_clock_lift $master_name] : 0}]
  for {set level 0} {$level < $lift} {incr level} {
    set driver [[$parent getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set parent [[$driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_clock_buffer] clkbuf_[incr memory_buffers]_memory]
  set net [odb::dbNet_create $block clknet_[$buffer getName]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set box [$inst getBBox]
  set halo [expr {int($macro_halo * $dbu)}]
  if {$x - [$box xMin] > [$box xMax] - $x} {
    set buffer_x [expr {[$box xMax] + $halo}]
  } else {
    set buffer_x [expr {[$box xMin] - $halo - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $buffer_x [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "Clocked %s from %s on %s" [$inst getName] [$buffer getName] [$parent getName]]
}

# Space the upper levels of each tree
# Nets that drive only clock buffers are the trunk and branches. The leaf nets keep the default rule, since their
# pins sit on M1 among the registers. The lane's first route had them at double width, which its sign-off found
# against M4.W.3 and M5.W.3 and its router left Rect Only markers on.
source flow/ndr.tcl
create_clock_rule clock_double [concat {*}[lmap name $clock_ndr_layers {list $name 1 2}]]
set upper 0
foreach port {clk ring_clk} {
  foreach net [nets_below [[$block findBTerm $port] getNet] {^(BUF|ICG)}] {
    if {[drives_only_buffers $net]} {
      assign_ndr -ndr clock_double -net [$net getName]
      incr upper
    }
  }
}
puts "Gave $upper upper clock nets double width and spacing"
