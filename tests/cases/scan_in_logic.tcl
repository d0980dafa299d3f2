# Lane whose scan input also feeds a logic gate

# Moves the A input of one AND2 gate of the final lane onto the net of scan_in[0], for the negative test of
# scripts/scan_in_func.tcl, which must then find a load of scan_in[0] that is not a flip-flop's SI pin.
set source_db $::env(CASE_SOURCE)
set case_db $::env(CASE_DB)
read_db $source_db
set block [ord::get_db_block]
set scan_net [[$block findBTerm {scan_in[0]}] getNet]
set gate ""
foreach inst [$block getInsts] {
  if {[string match AND2x2_* [[$inst getMaster] getName]]} {
    set gate $inst
    break
  }
}
if {$gate eq ""} {
  error "no AND2 gate in $source_db"
}
set pin [$gate findITerm A]
$pin disconnect
$pin connect $scan_net
puts "Moved [$gate getName]/A onto the net of scan_in\[0\]"
file mkdir [file dirname $case_db]
write_db $case_db
puts "Wrote $case_db"
