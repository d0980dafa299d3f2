# Top power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and mesh
# M8 and M9 carry the supply from the bumps, and M6 and M7 take it down to the top's rails, the banks and the lanes'
# M5 straps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
dict for {layer figures} $grid_straps {
  lassign $figures width spacing pitch
  add_pdn_stripe -grid top -layer $layer -width $width -spacing $spacing -pitch $pitch -offset [expr {$pitch / 4}] -extend_to_boundary
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the upper cuts as the rule deck wants, which pdngen's default arrays break
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the lanes' M5 straps from M6, with a pair of M6 straps over the ends and the middle of each
# Sign-off's drop analysis draws a lane's current at the centres of its pin shapes, the two ends and the middle of
# every M5 strap. From the grid's M6 straps alone, that current ran up to 5 um along the M5 straps, which gave
# about 1.0% of the top's 1.54% on VDD.
lassign [dict get $grid_straps M6] width spacing
lassign [lane_line_pattern] offset pitch
define_pdn_grid -name lanes -macro -cells $block_cells -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid lanes -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Strap the banks' M4 rails on M5 and join them to M6
define_pdn_grid -name banks -macro -cells $macro_cells -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.120 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

# Hold every pin clear of the straps of its layer, which run to the die's edge
source flow/pin_straps.tcl
set clashes [pins_on_straps]
if {[llength $clashes]} {
  error "[llength $clashes] pins lie on or beside a power strap, first [lindex $clashes 0]"
}
puts "No pin lies on or beside a power strap"

# Write the bump feed points
# Bumps of each supply stand on a square grid at the bump pitch, those of VSS offset by half a pitch both ways. Each
# feeds the M9 straps of its net under its pad over the pad's whole height, as points a strap's width apart. With
# one point at each bump's centre, the top's drop was 1.73% on VDD and 1.86% on VSS (top-signoff-2), much of it in
# the M9 straps next to the points.
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9" && ![$box isVia]} {
        dict lappend straps $net_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
}
set strap_width [lindex [dict get $grid_straps M9] 0]
set sources [open $out/power_sources.toml w]
puts $sources "# Bump feed points on M9, bump pitch $bump_pitch um for each supply, pads of $bump_pad um"
foreach net_name {VDD VSS} shift {0.0 0.5} {
  set points {}
  set bumps 0
  for {set y [expr {$bump_pitch * (0.5 + $shift)}]} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {$bump_pitch * (0.5 + $shift)}]} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
      incr bumps
      foreach strap [lsort -real -unique [dict get $straps $net_name]] {
        if {abs($strap - $x) > $bump_pad / 2} {
          continue
        }
        for {set offset [expr {$strap_width / 2 - $bump_pad / 2}]} {$offset < $bump_pad / 2} {set offset [expr {$offset + $strap_width}]} {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $offset}]]
        }
      }
    }
  }
  if {![llength $points]} {
    error "no $net_name strap on M9 lies under a bump"
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "$net_name: $bumps bumps, [llength $points] feed points"
}
close $sources
puts "Wrote $out/power_sources.toml"
