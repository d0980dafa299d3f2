# Top with its result pins west and a bank turned

# Moves every result pin from the east edge to the west edge at the same height, and turns the first bank east of
# the middle from R0 to MY in its own box, in a copy of the top's floorplan for the negative test of
# flow/check_floorplan.tcl.
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set die [$block getDieArea]

# Move the result pins
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match res* [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set depth [expr {[$box xMax] - [$box xMin]}]
      set low [$box yMin]
      set high [$box yMax]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer [$die xMin] $low [expr {[$die xMin] + $depth}] $high
      incr moved
    }
  }
}
puts "Moved $moved result pins to the west edge"

# Turn a bank
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256" && [[$inst getBBox] xMin] > $middle} {
    lappend banks $inst
  }
}
if {![llength $banks]} {
  error "no bank east of the middle"
}
set bank [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] 0]
set was [$bank getOrient]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setOrient MY
$bank setLocation $x $y
$bank setPlacementStatus FIRM
puts "Turned [$bank getName] from $was to [$bank getOrient] at ($x, $y)"

file mkdir [file dirname $::env(CASE_DB)]
write_db $::env(CASE_DB)
puts "Wrote $::env(CASE_DB)"
