# Find block pins that lie on a power strap of their own layer, or within one track of it
# A pin there is shorted to the supply, or has no track to leave by. Returns one line for each such pin.
proc pins_on_straps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] eq "NULL"} {
          continue
        }
        dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
      }
    }
  }
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set name [$layer getName]
        if {![dict exists $straps $name]} {
          continue
        }
        set clearance [$layer getPitch]
        foreach strap [dict get $straps $name] {
          lassign $strap x0 y0 x1 y1 net
          if {[$box xMax] + $clearance > $x0 && [$box xMin] - $clearance < $x1 &&
              [$box yMax] + $clearance > $y0 && [$box yMin] - $clearance < $y1} {
            lappend found [format "%s on %s at (%.3f, %.3f) within a track of a %s strap" [$bterm getName] $name \
              [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $net]
            break
          }
        }
      }
    }
  }
  return $found
}
