# Lane with miswired scan chains

# Rewires a copy of the stitched lane for the negative test of flow/check_floorplan.tcl. Chain 0 takes the first
# 100 flops of chain 1, chain 2 takes a ring_clk flop out of chain 4, chain 3 ends on a synchronizer first stage
# of clk, and chain 4 is cut after 30 flops, where the next flop's scan input goes back to its own data input.
source flow/common.tcl
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

# Read the chains from the stitch report
set chains {}
set file [open $::env(CASE_CHAINS)]
foreach line [split [read $file] \n] {
  if {[regexp {^chain ([0-9]+) } $line -> index]} {
    dict set chains $index {}
  } elseif {[regexp {^([0-9]+) (\S+)$} $line -> position name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name of chain $index"
    }
    dict lappend chains $index $inst
  }
}
close $file
puts "Read [dict size $chains] chains of [join [lmap chain [dict values $chains] {llength $chain}] {, }] flops"

proc output_net {inst} {
  return [[$inst findITerm QN] getNet]
}

proc link {net inst} {
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect $net
}

# Drive a scan output's buffer from a net
proc drive_scan_out {index net} {
  foreach iterm [[[[ord::get_db_block] findBTerm "scan_out\[$index\]"] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer_input [[$iterm getInst] findITerm A]
      $buffer_input disconnect
      $buffer_input connect $net
      return
    }
  }
  error "scan_out\[$index\] has no output buffer"
}

# Append the head of chain 1 to chain 0
set first [dict get $chains 1]
set head [[[lindex $first 0] findITerm SI] getNet]
link [output_net [lindex [dict get $chains 0] end]] [lindex $first 0]
drive_scan_out 0 [output_net [lindex $first 99]]
link $head [lindex $first 100]

# Move a ring_clk flop into chain 2
set ring [dict get $chains 4]
set moved [lindex $ring 20]
link [output_net [lindex $ring 19]] [lindex $ring 21]
set clk_chain [dict get $chains 2]
link [output_net [lindex $clk_chain 600]] $moved
link [output_net $moved] [lindex $clk_chain 601]

# End chain 3 on a first stage of clk
set clock_net [[$block findBTerm clk] getNet]
set stage ""
foreach inst [$block getInsts] {
  if {$stage eq "" && [string match $sync_first_stage [$inst getName]] && [[$inst findITerm CLK] getNet] eq $clock_net} {
    set stage $inst
  }
}
if {$stage eq ""} {
  error "no synchronizer first stage on the clk net"
}
link [output_net [lindex [dict get $chains 3] end]] $stage
drive_scan_out 3 [output_net $stage]

# Cut chain 4 after 30 flops
set cut [lindex $ring 30]
link [[$cut findITerm D] getNet] $cut

puts "Moved chain 1's first 100 flops to chain 0, [$moved getName] to chain 2, [$stage getName] to the end of chain 3, and cut chain 4 before [$cut getName]"
file mkdir [file dirname $::env(CASE_DB)]
write_db $::env(CASE_DB)
puts "Wrote $::env(CASE_DB)"
