# Bad input for the top's clock-slew check: the leaf buffer with the most flip-flops moved 80 um from its sinks
# Written to negative/far_leaf.odb, on which flow/clock_slew.tcl must fail.

source flow/common.tcl
read_db $out/5_1_grt.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set best ""
set most 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set count 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      incr count
    }
  }
  if {$count > $most} {
    set most $count
    set best [$driver getInst]
  }
}
if {$best eq ""} {
  error "no leaf buffer found"
}
set die [$block getDieArea]
lassign [$best getLocation] x y
set shift [expr {80 * $dbu}]
set x [expr {$x + $shift < [$die xMax] - $shift ? $x + $shift : $x - $shift}]
$best setPlacementStatus PLACED
$best setLocation $x $y
puts "Moved [$best getName], the leaf of $most flip-flops, 80 um away"
file mkdir $out/negative
write_db $out/negative/far_leaf.odb
