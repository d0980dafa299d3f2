# Lane floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site {}
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
  }
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Measure cells and macros
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict lappend macros [$master getName] $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the outline from the cell area at the target utilization
# The width is an odd multiple of half of 0.432 um (sites and M5 tracks) and the height an odd multiple of half of
# 2.16 um (rows and M4 tracks), so the pins of a mirrored copy land on the top's tracks as those of an upright one do.
set width_step 0.432
set height_step 2.160
set aspect [expr {[lindex $plan_size 1] / [lindex $plan_size 0]}]
lassign [master_size $tap_cell] tap_width tap_height
set tap_area 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set free_area [expr {($cell_area + $tap_area) / $core_utilization}]
  set core_area [expr {$free_area + $macro_area}]
  set die_width [expr {[snap_near [expr {sqrt($core_area / $aspect) + 2 * $core_margin}] $width_step] + $width_step / 2}]
  set core_width [expr {$die_width - 2 * $core_margin}]
  set die_height [expr {[snap_down [expr {$core_area / $core_width + 2 * $core_margin - $height_step / 2}] $height_step] + $height_step / 2}]
  set core_height [expr {$die_height - 2 * $core_margin}]
  set rows [expr {int(round($core_height / $row_height))}]
  set tap_area [expr {$rows * (ceil($core_width / (2.0 * $tap_distance)) + 2) * $tap_width * $tap_height}]
}
set free_core [expr {$core_width * $core_height - $macro_area}]
puts [format "Lane outline %.3f x %.3f um (plan %.0f x %.0f), cells and taps at %.1f%% of the core less macros" \
  $die_width $die_height {*}$plan_size [expr {100 * ($cell_area + $tap_area) / $free_core}]]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $track_file
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Place the macros
# Every macro has its pins on its west edge, so each is mirrored to face east, towards the logic and the lane's pins.
# The replay files sit a routing channel below the north edge and the cache against the west edge below them.
set cache_insts [dict get $macros fakeram7_64x256]
set regfile_insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $macros fakeregfile_64x64]]
lassign [master_size fakeram7_64x256] cache_width cache_height
lassign [master_size fakeregfile_64x64] regfile_width regfile_height
set regfile_y [expr {$core_uy - $regfile_edge_gap - $regfile_height}]
set cache_y [expr {$core_ly + [snap_down [expr {$regfile_y - $cache_regfile_gap - $cache_height - $core_ly}] $row_height]}]

# Put each macro's origin on an M4 track
# The macro pins are 24 nm squares on M4 at the track offset of the macro's own frame. Off the track grid, no track
# passes through their centres, and the detailed router found no path into them (DRT-0255).
set m4_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pitch [expr {([lindex [$m4_grid getGridY] 1] - [lindex [$m4_grid getGridY] 0]) / double($dbu)}]
set regfile_y [snap_down $regfile_y $m4_pitch]
set cache_y [snap_down $cache_y $m4_pitch]
set regfile_row [expr {[llength $regfile_insts] * $regfile_width + ([llength $regfile_insts] - 1) * $regfile_gap}]
if {$cache_y < $core_ly || $regfile_row > $core_width || $cache_width > $core_width} {
  error [format "macros do not fit in a core of %.1f x %.1f um" $core_width $core_height]
}
place_macro -macro_name [[lindex $cache_insts 0] getName] -location [list $core_lx $cache_y] -orientation MY -exact
set x $core_lx
foreach inst $regfile_insts {
  place_macro -macro_name [$inst getName] -location [list $x $regfile_y] -orientation MY -exact
  set x [snap_near [expr {$x + $regfile_width + $regfile_gap}] $site_width]
}
foreach inst [concat $cache_insts $regfile_insts] {
  $inst setPlacementStatus FIRM
}

# Keep cells out of a halo round each macro
# The halo leaves room for the pins' escapes and the hold buffers in front of them.
foreach inst [concat $cache_insts $regfile_insts] {
  set box [$inst getBBox]
  set halo [expr {int($macro_halo * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
}

# Cut rows at the macros and drop rows too short to carry a tap
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Take the rows out of the channel above the replay files
# The channel is there for M4 wires out of the gaps between the files. With rows, the placer filled it with the
# replay logic, and a flop there lost its pin access in the ECO (lane-route-11).
set channel_x [expr {[[[lindex $regfile_insts end] getBBox] xMax] + int($macro_halo * $dbu)}]
set channel_y [[[lindex $regfile_insts 0] getBBox] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $channel_y || [$box xMin] >= $channel_x} {
    continue
  }
  lassign [list [$row getName] [$row getSite] [$row getOrient] [$row getSpacing] [$box xMin] [$box xMax] [$box yMin]] \
    name site orient spacing row_x row_end row_y
  odb::dbRow_destroy $row
  set start [expr {$row_x + int(ceil(double($channel_x - $row_x) / $spacing)) * $spacing}]
  set sites [expr {($row_end - $start) / $spacing}]
  if {$sites * $spacing >= $min_row_width * $dbu} {
    odb::dbRow_create $block $name $site $start $row_y $orient HORIZONTAL $sites $spacing
  }
}
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Place the signal pins in data-flow order along the east edge
# Requests and results run nearest the south end, which faces the middle of the top, and fills nearest the north end,
# which faces the context banks.
set signal_pins [ports_in_order {
  in_credit in_valid in_data* out_credit out_valid out_data* rfq_credit rfq_valid rfq_slot* rfq_region*
  rst_n ring_clk ring_rst_n ring_in ring_shift ring_update ring_out scan_en test_mode scan_in* scan_out*
  fill_valid fill_inval fill_slot* fill_region* fill_data*
}]
set all_signals [expr {[llength [$block getBTerms]] - 1}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    incr all_signals -1
  }
}
if {[llength $signal_pins] != $all_signals} {
  error "pin groups hold [llength $signal_pins] of $all_signals signal pins"
}
spread_pins $signal_pins east $signal_pin_layer [expr {$core_ly + 1.0}] [expr {$core_uy - 1.0}] $pin_depth

# Place the clock pin at the middle of the south edge
set clock_layer [[ord::get_db_tech] findLayer $clock_pin_layer]
set clock_pitch [expr {[$clock_layer getPitchX] / double($dbu)}]
set clock_x [expr {[snap_near [expr {$die_width / 2 - 0.012}] $clock_pitch] + 0.012}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $clock_x [expr {$pin_depth / 2}]] \
  -pin_size [list [expr {[$clock_layer getWidth] / double($dbu)}] $pin_depth] -force_to_die_boundary -placed_status
puts [format "Placed clk on %s at x %.3f um of %.3f" $clock_pin_layer $clock_x $die_width]
