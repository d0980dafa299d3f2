# Top with one bank moved 12 nm off the M4 track grid; the macro-pin track check must fail on it

set out $::env(FLOW_OUT)
read_db $out/2_floorplan.odb
set block [ord::get_db_block]
source flow/macro_tracks.tcl
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match g_bank* [$inst getName]]} {
    lappend banks $inst
  }
}
set before [llength [macro_pins_off_tracks $banks M4]]
set bank [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] 0]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y + 12}]
set off [macro_pins_off_tracks $banks M4]
puts "bank_off_track: $before pins off their tracks before the move, [llength $off] after"
if {[llength $off] <= $before} {
  puts "bank_off_track: the check passed a bank moved off its tracks"
  exit 1
}
puts "bank_off_track: the check failed on [lindex $off 0], as it must"
