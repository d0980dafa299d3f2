# Top with one request pin moved onto an M6 power strap; the pin-to-strap check must fail on it

set out $::env(FLOW_OUT)
read_db $out/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/pin_straps.tcl
set before [llength [pins_on_straps]]

# Find the lowest M6 strap of VSS and move req0_valid onto its middle line
set low ""
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
      if {$low eq "" || [$box yMin] < [lindex $low 0]} {
        set low [list [$box yMin] [$box yMax]]
      }
    }
  }
}
if {$low eq ""} {
  puts "pin_on_strap: no M6 strap of VSS in $out/3_pdn.odb"
  exit 1
}
set bpin [lindex [[$block findBTerm req0_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set half [expr {([$box yMax] - [$box yMin]) / 2}]
set y [expr {([lindex $low 0] + [lindex $low 1]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 [expr {$y - $half}] $x1 [expr {$y + $half}]

set clashes [pins_on_straps]
puts "pin_on_strap: $before clashes before the move, [llength $clashes] after"
if {[llength $clashes] <= $before} {
  puts "pin_on_strap: the check passed a pin moved onto a strap"
  exit 1
}
puts "pin_on_strap: the check failed on [lindex $clashes 0], as it must"
