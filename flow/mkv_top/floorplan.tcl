# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc snap_up {value step {offset 0.0}} {
  return [expr {ceil(($value - $offset) / $step - 1e-9) * $step + $offset}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Measure the top's own cells and find the lanes and banks
set cell_area 0.0
set lanes {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $block_cells} {
    dict set lanes [$inst getName] $inst
  } elseif {[$master isBlock]} {
    lappend banks $inst
  } else {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[dict size $lanes] != 4 || [llength $banks] != 4} {
  error "expected four lanes and four banks, found [dict size $lanes] and [llength $banks]"
}
lassign [master_size [lindex $block_cells 0]] lane_width lane_height
lassign [master_size $macro_cells] bank_width bank_height
puts [format "Top cells %.1f um2, lane %.3f x %.3f um, bank %.3f x %.3f um" $cell_area $lane_width $lane_height $bank_width $bank_height]

# Size the outline from the lanes, the banks and the top's own cell area
# Lanes sit flush with the corners. The column and the channel keep every lane origin on a multiple of 0.432 um
# across and 2.16 um up, so each copy, mirrored or not, has its pins on the top's tracks.
set channel [expr {floor(($lane_channel - 1.08) / 2.16) * 2.16 + 1.08}]
set die_height [expr {2 * $lane_height + $channel}]
set column [snap_up [expr {2 * $bank_width + $logic_strip + 2 * $lane_gap}] 0.432 0.216]
# The channels beside the lanes are left to the clock tree (below), so the free area is the column's less
# its banks.
set free_area [expr {$column * $die_height - 4 * $bank_width * $bank_height}]
while {$cell_area / $free_area > $top_utilization} {
  set column [expr {$column + 0.432}]
  set free_area [expr {$column * $die_height - 4 * $bank_width * $bank_height}]
}
set die_width [expr {2 * $lane_width + $column}]
set band [expr {$die_height - 2 * $bank_height}]
puts [format "Top outline %.3f x %.3f um (%.2f:1, plan %.0f x %.0f), column %.3f um, channels %.2f um, middle band %.1f um, cells at %.1f%% of the free area" \
  $die_width $die_height [expr {$die_width / $die_height}] {*}$die_size $column $channel $band [expr {100 * $cell_area / $free_area}]]
if {$band < 0} {
  error "the banks do not fit in the column's height"
}
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $track_file

# Place the lanes at the corners, flush with the die and so partly outside the core
# Mirroring turns every lane's pin edge towards the column and its clock pin towards the channel on its side.
dict for {name place} $lane_places {
  if {![dict exists $lanes $name]} {
    error "no lane instance $name"
  }
  lassign $place vertical horizontal orient
  set x [expr {$horizontal eq "west" ? 0.0 : $die_width - $lane_width}]
  set y [expr {$vertical eq "south" ? 0.0 : $die_height - $lane_height}]
  set inst [dict get $lanes $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "Lane %s %s at (%.3f, %.3f) um" $name $orient $x $y]
}

# Place the banks in two rows of two at the column's ends
# Each bank's pins face the logic strip down the middle of the column, so the west banks are mirrored. Banks sit
# flush with the core's north and south edges.
set west_x [expr {$lane_width + $lane_gap}]
set east_x [expr {$die_width - $lane_width - $lane_gap - $bank_width}]
set north_y [expr {$die_height - $core_margin - $bank_height}]
set spots [list [list $west_x $north_y MY] [list $east_x $north_y R0] [list $west_x $core_margin MY] [list $east_x $core_margin R0]]
# Each bank then moves, inward from the core's edge, by the least step that puts its M4 pins' centres on M4 tracks.
# Banks at the core's edge left every pin 12 nm off its track, and the first detailed route met about 11,000
# markers at the banks' pin edges, rectangle-only and end-of-line ones on M4 among them.
source flow/macro_tracks.tcl
set m4 [$tech findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]}]
foreach inst $banks spot $spots {
  lassign $spot x y orient
  set x [expr {round($x / 0.054) * 0.054}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  set step [track_step [lindex [pin_centres $inst $m4] 0 1] $m4]
  if {$step} {
    set shift [expr {$y == $core_margin ? $step : $step - $m4_pitch}]
    lassign [$inst getLocation] location_x location_y
    $inst setPlacementStatus PLACED
    $inst setLocation $location_x [expr {int(round($location_y + $shift))}]
    set y [expr {$y + $shift / double($dbu)}]
  }
  $inst setPlacementStatus FIRM
  puts [format "Bank %s %s at (%.3f, %.3f) um" [$inst getName] $orient $x $y]
}
set off_tracks [macro_pins_off_tracks $banks M4]
if {[llength $off_tracks]} {
  error "[llength $off_tracks] bank pins off the M4 tracks, first [lindex $off_tracks 0]"
}

# Keep cells out of a halo round each macro and drop rows too short for a tap
foreach inst [concat [dict values $lanes] $banks] {
  set box [$inst getBBox]
  set halo [expr {int($macro_halo * $dbu)}]
  set core [$block getCoreArea]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Keep the global placer out of the channels between the lanes
# The channels hold the H-tree's leaves, and their rows between the lane halos are about 5.7 um tall. The first
# placement filled them with the request ports' queue registers, and the clock tree and hold repair that followed
# found no legal site there (DPL-0036). The blockages are soft, so buffers added later may still use the rows.
# With the outline sized over the channels too, the column's cells stood at about 71% of its free area, and the
# tree and hold repair that followed left cells without a legal site in the logic strip (DPL-0036).
set core [$block getCoreArea]
set halo [expr {int($macro_halo * $dbu)}]
set channel_low [expr {round(($die_height - $channel) / 2 * $dbu)}]
set channel_high [expr {round(($die_height + $channel) / 2 * $dbu)}]
foreach {x_low x_high} [list [$core xMin] [expr {round($lane_width * $dbu) + $halo}] \
    [expr {round(($die_width - $lane_width) * $dbu) - $halo}] [$core xMax]] {
  set blockage [odb::dbBlockage_create $block $x_low $channel_low $x_high $channel_high]
  $blockage setSoft
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Place the ports
# Requests enter on the west edge and results leave on the east edge, over the lanes on M6. Updates, the clock and
# the reset use the south edge of the logic strip, the ring and scan its north edge, all on M7.
# Request and result pins stand about port_track_step M6 tracks apart, centred on the middle band. Spread over the
# whole edge, eight tracks apart, a third of them crossed a bank on M6, the only east-west layer over a bank,
# beside the lane pins that face it, and global routing overflowed there (top-grt-1). Packed into the band, about
# two tracks apart, they overflowed the gcells at the die's edge (top-grt-2).
# The M6 and M7 straps of the power grid run to the die's edge, so pins take only the tracks that keep a free
# track between them and a strap: before this, a quarter of the M6 pins, and the clock pin, lay on a strap.
# The south and north pins keep to the logic strip between the banks, where each port buffer can stand beside its
# pin. Spread over the whole column, 156 of the 269 south pins lay under a bank, up to 37 um from the nearest row,
# and one update input drove 59.5 fF of wire over the bank at an 809 ps slew (top-grt-17).
set strip_low 0.0
set strip_high $die_width
foreach inst $banks {
  set box [$inst getBBox]
  if {[$box xMax] / double($dbu) < $die_width / 2} {
    set strip_low [expr {max($strip_low, [$box xMax] / double($dbu))}]
  } else {
    set strip_high [expr {min($strip_high, [$box xMin] / double($dbu))}]
  }
}
set middle [expr {$die_width / 2}]
puts [format "Logic strip from %.3f to %.3f um" $strip_low $strip_high]

# Find the M6 straps over the lanes' current lines, a pair at each line of each lane
lassign [dict get $grid_straps M6] width spacing
lassign [lane_line_pattern] offset pitch
set lane_lines {}
foreach lane [dict values $lanes] {
  set low [expr {[[$lane getBBox] yMin] / double($dbu) + $offset - $width / 2}]
  for {set line 0} {$line < 3} {incr line} {
    set first [expr {$low + $line * $pitch}]
    lappend lane_lines [list $first [expr {$first + 2 * $width + $spacing}]]
  }
}

# Tell whether a track at this coordinate across a layer's straps comes within a free track of one of them
# The straps are those that the power grid draws (flow/mkv_top/pdn.tcl): pairs from the core's lower edge at a
# quarter pitch, the second strap one width and one spacing after the first.
# The M6 straps over the lanes' current lines count as well.
proc near_strap {layer_name coordinate track_pitch} {
  global grid_straps core_margin lane_lines
  if {![dict exists $grid_straps $layer_name]} {
    return 0
  }
  lassign [dict get $grid_straps $layer_name] width spacing pitch
  if {$layer_name eq "M6"} {
    foreach line $lane_lines {
      lassign $line low high
      if {$coordinate > $low - 2 * $track_pitch && $coordinate < $high + 2 * $track_pitch} {
        return 1
      }
    }
  }
  set first [expr {$core_margin + $pitch / 4.0}]
  set phase [expr {fmod($coordinate - $first + 10 * $pitch, $pitch)}]
  foreach centre [list 0.0 [expr {$width + $spacing}] $pitch] {
    if {abs($phase - $centre) < $width / 2.0 + 2 * $track_pitch} {
      return 1
    }
  }
  return 0
}

# List a layer's tracks along an edge between two coordinates, leaving out those near a strap
proc free_tracks {edge layer_name low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [expr {$edge in {west east} ? [$grid getGridY] : [$grid getGridX]}]
  set pitch [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
  set free {}
  foreach track $tracks {
    set along [expr {$track / double($dbu)}]
    if {$along >= $low && $along <= $high && ![near_strap $layer_name $along $pitch]} {
      lappend free $along
    }
  }
  return $free
}

# Spread pins evenly over the free tracks of one stretch of an edge
proc spread_free_pins {pins edge layer_name low high depth} {
  set free [free_tracks $edge $layer_name $low $high]
  spread_over_tracks $pins $edge $layer_name $low $high $depth $free "free tracks of [llength $free]"
}

# Centre a stretch of an edge on the middle band, wide enough for port_track_step free tracks a pin
proc port_span {edge pins layer_name} {
  global die_height band port_track_step
  set centre [expr {$die_height / 2.0}]
  set needed [expr {$port_track_step * [llength $pins]}]
  set half [expr {$band / 2.0}]
  while {[llength [free_tracks $edge $layer_name [expr {$centre - $half}] [expr {$centre + $half}]]] < $needed} {
    set half [expr {$half + 0.5}]
  }
  return [list [expr {$centre - $half}] [expr {$centre + $half}]]
}
# Each port's handshake pins stand at the middle of its span, nearest the middle band's rows, and its data pins
# beyond them. With res0_ready at the span's south end, 34 um south of the band, its port net carried 47.5 fF to
# the port buffer in the band at a 282 ps slew, and the enables of its 192 data registers missed setup by up to
# 43.7 ps at SS after global routing (top-grt-21).
set request_pins [ports_in_order {req0_data* req0_valid req0_ready req1_ready req1_valid req1_data*}]
set result_pins [ports_in_order {res0_data* res0_valid res0_ready res1_ready res1_valid res1_data*}]
spread_free_pins $request_pins west $request_layer {*}[port_span west $request_pins $request_layer] $pin_depth
spread_free_pins $result_pins east $result_layer {*}[port_span east $result_pins $result_layer] $pin_depth
set update_pins [ports_in_order {upd_valid upd_ready upd_done upd_index* upd_data*}]
set half [expr {[llength $update_pins] / 2}]
# The clock and reset take the free tracks nearest the south midpoint, below the H-tree's root buffer
spread_free_pins [lrange $update_pins 0 [expr {$half - 1}]] south $update_layer $strip_low [expr {$middle - 2.0}] $pin_depth
spread_free_pins [list clk rst_n] south $clock_layer [expr {$middle - 1.5}] [expr {$middle + 1.5}] $pin_depth
spread_free_pins [lrange $update_pins $half end] south $update_layer [expr {$middle + 2.0}] $strip_high $pin_depth
spread_free_pins [ports_in_order {ring_clk ring_rst_n ring_in ring_shift ring_update ring_out scan_en test_mode scan_in* scan_out*}] \
  north $ring_layer $strip_low $strip_high $pin_depth
