# Box arithmetic

# Give the parts of a box that none of the other boxes covers, each box as x0 y0 x1 y1
proc uncovered {box boxes} {
  set parts [list $box]
  foreach cover $boxes {
    lassign $cover cx0 cy0 cx1 cy1
    set left {}
    foreach part $parts {
      lassign $part x0 y0 x1 y1
      if {$x1 <= $cx0 || $cx1 <= $x0 || $y1 <= $cy0 || $cy1 <= $y0} {
        lappend left $part
        continue
      }
      foreach piece [list [list $x0 $y0 $cx0 $y1] [list $cx1 $y0 $x1 $y1] \
          [list [expr {max($x0, $cx0)}] $y0 [expr {min($x1, $cx1)}] $cy0] \
          [list [expr {max($x0, $cx0)}] $cy1 [expr {min($x1, $cx1)}] $y1]] {
        lassign $piece px0 py0 px1 py1
        if {$px0 < $px1 && $py0 < $py1} {
          lappend left $piece
        }
      }
    }
    set parts $left
  }
  return $parts
}
