# Top clock tree

source flow/htree.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Find the lanes and the banks
set lanes {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $block_cells} {
    lappend lanes $inst
  } elseif {[$master isBlock]} {
    lappend banks $inst
  }
}
set lanes [lsort -command by_name $lanes]
if {[llength $lanes] != 4} {
  error "expected four lanes, found [llength $lanes]"
}

# Take the lanes and the banks off clk for the tree build
# The lanes are clocked by the H-tree alone. The banks would get a macro tree of their own, clocked well apart
# from the registers, so each is hung on a register leaf once the tree is built.
set clock_net [[$block findBTerm clk] getNet]
foreach lane $lanes {
  [$lane findITerm clk] disconnect
}
set bank_clocks {}
foreach bank [lsort -command by_name $banks] {
  foreach iterm [$bank getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend bank_clocks $iterm
      $iterm disconnect
    }
  }
}

# Give each clock gate a drive for a tree root
# The gates come from synthesis at the smallest size, which alone adds about 100 ps and a 270 ps slew at the
# slow corner in front of every gated branch.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "Resized $gates clock gates to [$gate_master getName]"

# Find the die centre
set die [$block getDieArea]
set axis_x [expr {([$die xMin] + [$die xMax]) / 2}]
set axis_y [expr {([$die yMin] + [$die yMax]) / 2}]
tree_obstacles

# Split the free registers and the clock gates onto roots of their own at the centre
# The tree builder balances every branch below one root and does it with long chains of delay buffers. Each root
# here gets a tree of its own, and the gated branches are brought together by padding instead.
set root_master [$db findMaster BUFx16f_ASAP7_75t_L]
set register_root [place_cell clkbuf_registers $root_master [find_spot $root_master $axis_x $axis_y] FIRM]
set register_net [clock_net_create clknet_registers]
set gate_root [place_cell clkbuf_gates $root_master [find_spot $root_master $axis_x $axis_y] FIRM]
set gate_net [clock_net_create clknet_gates]
set gated_nets {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect $gate_net
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  } else {
    $iterm connect $register_net
  }
}
foreach root [list $register_root $gate_root] net [list $register_net $gate_net] {
  [$root findITerm A] connect $clock_net
  [$root findITerm Y] connect $net
}

# Fix the clock gates beside their root, just north of the centre
# The tree builder moves a placed gate to the root of its own tree, and the gates then needed a tree of four
# levels (150 ps at SS) from the centre. Fixed here, they need one, and each gated tree starts at the centre.
# The result ports' gates stay beside their registers at the east edge, which keeps their short trees there. Their
# enables once came from the ready inputs, and from the centre the first tree's port gate missed setup by 122 ps.
set placed_gates {u_merge.g_port*}
foreach iterm [$gate_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal]} {
    continue
  }
  set name [$inst getName]
  if {[llength [lmap pattern $placed_gates {if {![string match $pattern $name]} continue; set pattern}]]} {
    puts "Left $name where it was placed"
    continue
  }
  lassign [find_spot [$inst getMaster] $axis_x [expr {$axis_y + 6 * $dbu}] "" 40] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend tree_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
puts "Split [expr {[llength [$register_net getITerms]] - 1}] register pins and [llength $gated_nets] clock gates off clk"

# Build each tree on its own, ring_clk's too
# Leaf clusters of at most 12 sinks within 25 um brought the free registers' tree from 90 to 77 ps of spread.
set ring_net [[$block findBTerm ring_clk] getNet]
set tree_nets [concat [list [$register_net getName] [$gate_net getName] [$ring_net getName]] $gated_nets]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_max_diameter 25 -sink_clustering_size 12 -repair_clock_nets -apply_ndr none

# Drive each leaf of the clk trees from its sinks' centre
# Each leaf gets at most leaf_sink_limit sinks within leaf_span um on each side, and a leaf_master at their centre
# (the top's settings).
set leaf_figures {0 0 0}
foreach top [list $register_net $gate_net] {
  set more [place_leaves $top $leaf_sink_limit $leaf_span $leaf_master BUFx24_ASAP7_75t_L]
  set leaf_figures [lmap total $leaf_figures step $more {expr {$total + $step}}]
}
puts "Placed [lindex $leaf_figures 0] leaves at their sinks' centres, with [lindex $leaf_figures 1] buffers added and\
  [lindex $leaf_figures 2] parents resized"

# Drive each leaf of the ring clock's register tree from its sinks' centre too
# The tree builder gives the ring clock's registers a tree of their own (ring_clk_regs), below the lanes' branch.
# Its leaves stood at their parent: on top-grt-35 one BUFx12 drove 17 registers of the ring node from 20 to 45 um
# south of them, and ring_in_q_reg's clock pin read 54.4 ps of slew at TT on the global routes, over the level's
# 54.0 ps. The lanes' branch keeps its place.
set ring_register_net [$block findNet [$ring_net getName]_regs]
if {$ring_register_net eq "NULL"} {
  error "the tree builder left no register tree [$ring_net getName]_regs below ring_clk"
}
set ring_figures [place_leaves $ring_register_net $leaf_sink_limit $leaf_span $leaf_master BUFx24_ASAP7_75t_L]
puts "Placed [lindex $ring_figures 0] leaves of ring_clk's register tree at their sinks' centres, with\
  [lindex $ring_figures 1] buffers added and [lindex $ring_figures 2] parents resized"

# Give the ring clock's far sinks chains of their own
# The ring clock has few sinks, spread from the ring node at the north edge to the lanes' reset registers beside
# each lane, and its tree's leaves reach up to 112 um across the column.
set ring_chains [split_far_sinks $ring_net 60.0 BUFx8_ASAP7_75t_L]
puts "Gave $ring_chains far sinks of ring_clk chains of their own"

# Hang each bank on the nearest leaf of the free registers' tree
set index 0
foreach iterm $bank_clocks {
  hang_on_leaf $iterm $register_net BUFx12_ASAP7_75t_L [incr index]
}

# Find the branch root above each of the top's registers, a clock gate or the free registers' root
set lane_names [lmap lane $lanes {$lane getName}]
proc top_registers {clock} {
  global lane_names
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
    if {[lindex [split [get_full_name $pin] /] 0] ni $lane_names} {
      lappend found $pin
    }
  }
  return $found
}

proc gate_of {iterm} {
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]] || [$cell getName] eq "clkbuf_registers"} {
      return [$cell getName]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

proc gate_means {} {
  estimate_parasitics -placement
  set groups {}
  set all {}
  foreach pin [top_registers clk] {
    set arrival [get_property $pin arrival_max_rise]
    dict lappend groups [gate_of [sta::sta_to_db_pin $pin]] $arrival
    lappend all $arrival
  }
  set means {}
  dict for {gate values} $groups {
    dict set means $gate [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return [list $means [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]]
}

# Pad the clock input of a branch root with a chain of fixed buffers beside it
proc pad_gate {name count} {
  global gate_pads gate_feeds pad_master tree_fixed
  set block [ord::get_db_block]
  set gate [$block findInst $name]
  set clock [$gate findITerm CLK]
  if {$clock eq "NULL"} {
    set clock [$gate findITerm A]
  }
  if {![dict exists $gate_feeds $name]} {
    dict set gate_feeds $name [$clock getNet]
  }
  foreach inst [dict get $gate_pads $name] {
    set net [[$inst findITerm Y] getNet]
    set box [$inst getBBox]
    set tree_fixed [lsearch -all -inline -not -exact $tree_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set pads {}
  set input [dict get $gate_feeds $name]
  set box [$gate getBBox]
  for {set stage 1} {$stage <= $count} {incr stage} {
    set spot [find_spot $pad_master [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] "" 40]
    set inst [place_cell clkbuf_gate_[lsearch -exact [dict keys $gate_feeds] $name]_pad_$stage $pad_master $spot FIRM]
    set output [clock_net_create clknet_[$inst getName]]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend pads $inst
    set input $output
  }
  $clock connect $input
  dict set gate_pads $name $pads
}

# Keep the roots of the top's trees, which join the H-tree at the centre
set branch_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend branch_loads $iterm
  }
}

# Find the clock port
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
puts [format "Die centre (%.3f, %.3f) um, clk port at x %.3f um" \
  [expr {$axis_x / double($dbu)}] [expr {$axis_y / double($dbu)}] [expr {[$port_box xCenter] / double($dbu)}]]

# Place the root at the south midpoint, beside the clk port
set root_master [$db findMaster BUFx16f_ASAP7_75t_L]
set root [place_cell clkbuf_htree_root $root_master [find_spot $root_master $axis_x [$port_box yMax]] FIRM]
set trunk_net [clock_net_create clknet_htree_trunk]
[$root findITerm A] connect $clock_net
[$root findITerm Y] connect $trunk_net

# Place the centre buffer at the die centre, at the end of the trunk
set centre_master [$db findMaster BUFx24_ASAP7_75t_L]
set centre [place_cell clkbuf_htree_centre $centre_master [find_spot $centre_master $axis_x $axis_y] FIRM]
set bar_net [clock_net_create clknet_htree_bar]
[$centre findITerm A] connect $trunk_net
[$centre findITerm Y] connect $bar_net

# Place a leaf buffer in the channel beside each lane's clock pin
# Each west leaf is placed first and its east partner on the mirror spot, so that the four leaves see the same
# bar and the same stub. A leaf is a BUFx8, the cell that the lane's constraints put on its clock ports, since the
# sign-off takes no larger driver there.
set leaf_master [$db findMaster BUFx8_ASAP7_75t_L]
set leaf_nets {}
foreach lane $lanes {
  lassign [[$lane findITerm clk] getAvgXY] found x y
  dict set lane_pins [$lane getName] [list $x $y]
}
foreach lane $lanes {
  set name [$lane getName]
  lassign [dict get $lane_pins $name] x y
  if {$x > $axis_x} {
    continue
  }
  set partner {}
  dict for {other pin} $lane_pins {
    if {abs(2 * $axis_x - $x - [lindex $pin 0]) <= 1 && abs($y - [lindex $pin 1]) <= 1} {
      set partner $other
    }
  }
  if {$partner eq ""} {
    error "no lane mirrors the clock pin of $name"
  }
  set spot [find_spot $leaf_master $x $y $axis_x]
  foreach lane_name [list $name $partner] place [list $spot [mirror_spot $spot $leaf_master $axis_x]] {
    set leaf [place_cell clkbuf_htree_$lane_name $leaf_master $place FIRM]
    lappend leaf_pairs $leaf
    set net [clock_net_create clknet_htree_$lane_name]
    [$leaf findITerm A] connect $bar_net
    [$leaf findITerm Y] connect $net
    [[$block findInst $lane_name] findITerm clk] connect $net
    dict set leaf_nets $lane_name $net
    lassign $place leaf_x leaf_y orient
    puts [format "Leaf of %s at (%.3f, %.3f) um %s" $lane_name [expr {$leaf_x / double($dbu)}] [expr {$leaf_y / double($dbu)}] $orient]
  }
}
if {[dict size $leaf_nets] != 4} {
  error "placed [dict size $leaf_nets] leaves for four lanes"
}

# Join the branch to the bar through a buffer at the centre
# The buffer keeps the branch's wire off the bar, so that the four taps see the same load.
set branch_master [$db findMaster BUFx24_ASAP7_75t_L]
set branch [place_cell clkbuf_htree_branch $branch_master [find_spot $branch_master $axis_x $axis_y] FIRM]
set branch_net [clock_net_create clknet_htree_branch]
[$branch findITerm A] connect $bar_net
[$branch findITerm Y] connect $branch_net

# Clock the top's trees from the branch buffer
foreach iterm $branch_loads {
  $iterm connect $branch_net
}

# Bring every branch of the register tree up to the latest one
# Each branch, below a clock gate or the free registers' root, is delayed as a whole by pads in front of its
# root, and later passes correct each by its own measured pad delay. This runs with the H-tree in place, since
# the slews at the roots differ without it.
set pad_master [$db findMaster BUFx4_ASAP7_75t_L]
set_propagated_clock [all_clocks]
set gate_pads {}
set gate_feeds {}
lassign [gate_means] first
set target [tcl::mathfunc::max {*}[dict values $first]]
dict for {gate mean} $first {
  dict set gate_pads $gate {}
}
foreach pass {1 2 3 4} {
  lassign [gate_means] latest
  set padded 0
  dict for {gate mean} $latest {
    if {$gate eq ""} {
      continue
    }
    set count [llength [dict get $gate_pads $gate]]
    set stage [expr {$count ? max(5.0, ($mean - [dict get $first $gate]) / $count) : 25.0}]
    set better [expr {max(0, $count + int(round(($target - $mean) / $stage)))}]
    if {$better != $count} {
      pad_gate $gate $better
    }
    incr padded $better
  }
}
lassign [gate_means] latest
set means [dict values $latest]
puts [format "Padded %d branches with %d buffers to a mean of %.1f ps, branches now from %.1f to %.1f ps" \
  [llength [lmap {gate pads} $gate_pads {if {![llength $pads]} continue; set gate}]] $padded $target \
  [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]

# Pad the clock pins of the earliest registers
# A register that hangs straight on an upper level of its tree arrives well ahead of the rest and alone sets
# the top's spread. Each register more than 85 ps ahead of the latest gets pads of about 25 ps on its own pin,
# which leaves 15 ps of the flat skew limit to spare. These pads are left to legalization, since about 3,000 of
# them fixed beside their registers left 52 cells with no legal site (DPL-0036).
set floor_depth 85.0
set pin_stage_delay 25.0
set arrivals {}
foreach pin [top_registers clk] {
  dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
}
set latest_arrival [tcl::mathfunc::max {*}[dict values $arrivals]]
set floor [expr {$latest_arrival - $floor_depth}]
set pin_pads 0
set pinned 0
proc pad_pin {name count} {
  global pad_master pinned pin_pads
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set input [$iterm getNet]
  set box [[$iterm getInst] getBBox]
  for {set stage 1} {$stage <= $count} {incr stage} {
    set spot [find_spot $pad_master [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] "" 40]
    set inst [place_cell clkbuf_pin_${pinned}_pad_$stage $pad_master $spot PLACED]
    set output [clock_net_create clknet_[$inst getName]]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set input $output
  }
  $iterm connect $input
  incr pinned
  incr pin_pads $count
}
dict for {name arrival} $arrivals {
  if {$arrival >= $floor} {
    continue
  }
  set count [expr {min(int(ceil(($floor - $arrival) / $pin_stage_delay)), int(($latest_arrival - $arrival) / $pin_stage_delay))}]
  if {$count >= 1} {
    pad_pin $name $count
  }
}
estimate_parasitics -placement
set values [lmap pin [top_registers clk] {get_property $pin arrival_max_rise}]
puts [format "Padded %d early register pins with %d buffers, registers now from %.1f to %.1f ps" \
  $pinned $pin_pads [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]

# Keep the loads of the branch buffer, which move behind its pads when shifting
set branch_loads {}
foreach iterm [$branch_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend branch_loads $iterm
  }
}

# Put pad buffers behind the branch buffer or in front of every leaf
# A positive shift delays the top's registers by that many pads, a negative one delays the four taps, with the
# leaves' pads mirrored like the leaves.
set pad_cells {}
proc apply_shift {shift} {
  global pad_cells pad_master branch_net branch_loads bar_net leaf_pairs axis_x axis_y tree_fixed free_of_pads
  if {[info exists free_of_pads]} {
    set tree_fixed $free_of_pads
  } else {
    set free_of_pads $tree_fixed
  }
  foreach inst $pad_cells {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set pad_cells {}

  set input $branch_net
  for {set stage 1} {$stage <= $shift} {incr stage} {
    set inst [place_cell clkbuf_htree_pad_$stage $pad_master [find_spot $pad_master $axis_x $axis_y] FIRM]
    set output [clock_net_create clknet_htree_pad_$stage]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend pad_cells $inst
    set input $output
  }
  foreach iterm $branch_loads {
    $iterm connect $input
  }

  foreach {west east} $leaf_pairs {
    set inputs [list $bar_net $bar_net]
    lassign [$west getLocation] x y
    for {set stage 1} {$stage <= -$shift} {incr stage} {
      set spot [find_spot $pad_master $x $y $axis_x]
      set outputs {}
      foreach leaf [list $west $east] place [list $spot [mirror_spot $spot $pad_master $axis_x]] input $inputs {
        set inst [place_cell [$leaf getName]_pad_$stage $pad_master $place FIRM]
        set output [clock_net_create clknet_[$inst getName]]
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $output
        lappend pad_cells $inst
        lappend outputs $output
      }
      set inputs $outputs
    }
    foreach leaf [list $west $east] input $inputs {
      [$leaf findITerm A] connect $input
    }
  }
}

# Measure the taps, the top's registers and the banks
set bank_nets [lmap iterm $bank_clocks {[$iterm getNet] getName}]
proc tree_arrivals {} {
  global leaf_nets bank_nets lane_names
  estimate_parasitics -placement
  set taps {}
  dict for {lane net} $leaf_nets {
    dict set taps $lane [arrival_range [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]]
  }
  set registers [arrival_range [top_registers clk]]
  set banks [arrival_range [get_pins -of_objects [get_nets $bank_nets] -filter "direction == input"]]
  return [list $taps $registers $banks]
}

# Estimate the flat clock from the taps, the lane's own tree and the top's registers
# The lane's figures come from its final layout's extracted wires. Those of its clock stage are placement
# estimates, and with the driving cell that the lane's constraints once put on its clock port, they stood 70 to
# 100 ps above what flat timing measured behind each tap (top-flat-1).
set lane_summary [file dirname $block_dir]/reports/final_summary.txt
foreach key {late_min_ps late_mean_ps late_max_ps early_min_ps early_mean_ps early_max_ps} {
  dict set lane_clock $key [summary_figure $lane_summary clk_$key]
}
proc flat_figures {taps registers} {
  global lane_clock
  set flat {}
  foreach label {late early} {
    set values [lmap {lane range} $taps {lindex [dict get $range $label] 1}]
    set tap_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lassign [dict get $registers $label] low mean high
    set flat_high [expr {max([tcl::mathfunc::max {*}$values] + [dict get $lane_clock ${label}_max_ps], $high)}]
    set flat_low [expr {min([tcl::mathfunc::min {*}$values] + [dict get $lane_clock ${label}_min_ps], $low)}]
    dict set flat ${label}_error [expr {$mean - $tap_mean - [dict get $lane_clock ${label}_mean_ps]}]
    dict set flat ${label}_skew [expr {$flat_high - $flat_low}]
    dict set flat ${label}_insertion $flat_high
  }
  return $flat
}

# Shift the pads until the top's registers are clocked with the lanes' registers
# The lane's figures are the late ones at the slow corner and the early ones at the fast corner, from its own
# tree report. Each step moves by the measured delay of a pad, and of the shifts tried, the one with the least
# flat skew within the insertion limit is kept.
set insertion_limit 595
set shift 0
set tried {}
set stage_delay 20.0
while {![dict exists $tried $shift] && [dict size $tried] < 6} {
  apply_shift $shift
  lassign [tree_arrivals] taps registers
  set figures [flat_figures $taps $registers]
  puts [format "Shift %+d: top registers %+.1f ps from the lanes' mean late, %+.1f early, flat skew %.1f and %.1f ps, insertion %.1f ps" \
    $shift [dict get $figures late_error] [dict get $figures early_error] [dict get $figures late_skew] \
    [dict get $figures early_skew] [dict get $figures late_insertion]]
  set over [expr {max(0, [dict get $figures late_insertion] - $insertion_limit)}]
  dict set tried $shift [expr {1000 * $over + max([dict get $figures late_skew], [dict get $figures early_skew])}]
  set error [dict get $figures late_error]
  if {[info exists last_error] && $shift != $last_shift && $error != $last_error} {
    set stage_delay [expr {max(5.0, ($error - $last_error) / ($shift - $last_shift))}]
  }
  set last_error $error
  set last_shift $shift
  set shift [expr {$shift - int(round($error / $stage_delay))}]
}
set best [lindex [lsort -real -stride 2 -index 1 $tried] 0]
if {$best != $last_shift} {
  apply_shift $best
}
puts "Kept a shift of $best pads of [$pad_master getName]"

# Bring the port registers within the port budgets' reference
# Port budgets count from the mean clock arrival at the registers, and sign-off holds every register on a port path
# within 5% of the period (44.4 ps) of that mean at each corner (98.5 ps at SS in top-signoff-1). Each port register
# more than port_window ps ahead of the top's mean at SS gets pads on its own pin; the window leaves 14 ps for the
# difference between these estimates and the routed tree. The later ones are listed, since a pad cannot make a
# register earlier.
set port_window 30.0
set port_inputs [get_ports {req* res*_ready upd_valid upd_index* upd_data*}]
set port_outputs [get_ports {req*_ready res*_valid res*_data* upd_ready upd_done}]
set port_ends {}
foreach pin [get_fanout -flat -endpoints_only -from $port_inputs] {
  if {![catch {get_cells -of_objects $pin} cell]} {
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      lappend port_ends [get_full_name $clock_pin]
    }
  }
}
foreach pin [get_fanin -flat -startpoints_only -to $port_outputs] {
  if {![catch {get_property $pin is_register_clock} clocked] && $clocked} {
    lappend port_ends [get_full_name $pin]
  }
}
estimate_parasitics -placement
set arrivals {}
foreach pin [top_registers clk] {
  dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
}
set mean_arrival [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set port_registers {}
foreach name [lsort -unique $port_ends] {
  if {[dict exists $arrivals $name]} {
    lappend port_registers $name
  }
}
set late_ports {}
set pinned_ports 0
foreach name $port_registers {
  set offset [expr {[dict get $arrivals $name] - $mean_arrival}]
  if {$offset > $port_window} {
    lappend late_ports $name $offset
  } elseif {$offset < -$port_window} {
    pad_pin $name [expr {int(ceil((-$port_window - $offset) / $pin_stage_delay))}]
    incr pinned_ports
  }
}
puts [format "Port registers: %d, mean clock arrival %.1f ps, %d padded, %d later than %.0f ps after the mean" \
  [llength $port_registers] $mean_arrival $pinned_ports [expr {[llength $late_ports] / 2}] $port_window]
foreach {name offset} [lrange [lsort -real -decreasing -stride 2 -index 1 $late_ports] 0 19] {
  puts [format "  late port register %s %+.1f ps" $name $offset]
}

# Widen and space the H-tree and the upper levels of the register tree
# The plan asks for double width; the deck forbids even multiples of the minimum width, so M6 and M7 take three
# times the minimum, and M4 and M5 the minimum at double spacing. On M6 and M7 the deck wants 72 nm beside any wire
# wider than 33 nm, but the detailed router reads a routed wire back at the layer's 32 nm, so the ECO's reroute put
# signal wires 64 nm from these clock wires (14 markers in top-signoff-1). Four times the minimum spacing makes the
# router itself keep 128 nm. The H-tree's own rule covers only M6 and M7, the layers that it is routed on, and
# its via stacks keep the minimum. Each leaf's own net to its lane's pin takes the other rule.
source flow/ndr.tcl
create_clock_rule htree_double {M6 3 4 M7 3 4}
create_clock_rule clock_double {M4 1 2 M5 1 2 M6 3 4 M7 3 4}
set htree [htree_nets]
set wide [dict values $leaf_nets]
foreach net [nets_below $trunk_net {^BUF}] {
  if {[drives_only_buffers $net] && $net ni $htree && $net ni $wide} {
    lappend wide $net
  }
}
foreach net $htree {
  assign_ndr -ndr htree_double -net [$net getName]
}
foreach net $wide {
  assign_ndr -ndr clock_double -net [$net getName]
}
puts "Gave the H-tree's [llength $htree] nets and [llength $wide] other clock nets double width and spacing"

# Report the taps, the top's registers and the ring clock
lassign [tree_arrivals] taps registers bank_figures
set summary [open $out/reports/htree_summary.txt w]
foreach {label corner} {late SS early FF} {
  set values [lmap {lane figures} $taps {lindex [dict get $figures $label] 1}]
  dict for {lane figures} $taps {
    puts $summary [format "%-28s %.1f" tap_${lane}_${corner}_ps [lindex [dict get $figures $label] 1]]
  }
  set tap_spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  puts $summary [format "%-28s %.1f" tap_spread_${corner}_ps $tap_spread]
  foreach {part figures} [list registers $registers banks $bank_figures] {
    lassign [dict get $figures $label] low mean high
    puts $summary [format "%-28s %.1f %.1f %.1f" ${part}_${corner}_min_mean_max_ps $low $mean $high]
  }
}
puts $summary [format "%-28s %d" pad_shift $best]
foreach {key value} [flat_figures $taps $registers] {
  puts $summary [format "%-28s %.1f" flat_${key}_ps $value]
}
foreach {label corner} {late SS early FF} {
  set ring_taps [arrival_range [get_pins [lmap lane $lanes {string cat [$lane getName]/ring_clk}]]]
  set ring_registers [arrival_range [top_registers ring_clk]]
  puts $summary [format "%-28s %.1f %.1f" ring_taps_${corner}_min_max_ps {*}[lreplace [dict get $ring_taps $label] 1 1]]
  puts $summary [format "%-28s %.1f %.1f" ring_registers_${corner}_min_max_ps {*}[lreplace [dict get $ring_registers $label] 1 1]]
}
close $summary
puts [exec cat $out/reports/htree_summary.txt]
