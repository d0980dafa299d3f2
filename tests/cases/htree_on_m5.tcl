# Top with its H-tree trunk dropped to M5

# Adds a 10 um run on M5 to the trunk of the routed top, the net that the root buffer at the clk port drives,
# through a via stack from the middle of the trunk's longest M7 wire, in a copy of the top for the negative test
# of the H-tree's layers in scripts/clock_tree.tcl.
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Find the trunk on the output of the clk port's buffer
set trunk NULL
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  set output [[$iterm getInst] findITerm Y]
  if {[$iterm isInputSignal] && $output ne "NULL"} {
    set trunk [$output getNet]
  }
}
if {$trunk eq "NULL" || [$trunk getWire] eq "NULL"} {
  error "no routed net behind the clk port's buffer in [$block getName]"
}

# Find the middle of the trunk's longest M7 wire
set longest 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set item [odb::dbWirePathShape]
$paths begin [$trunk getWire]
while {[$paths getNextPath $path]} {
  while {[$paths getNextShape $item]} {
    set shape [odb::dbWirePathShape_shape_get $item]
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} {
      continue
    }
    set box [$shape getBox]
    if {[$box dy] > $longest} {
      set longest [$box dy]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
if {!$longest} {
  error "[$trunk getName] has no wire on M7"
}

# Drop to M5 there and run 10 um north
set encoder [odb::dbWireEncoder]
$encoder append [$trunk getWire]
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint $x $y
$encoder addTechVia [$tech findVia VIA67]
$encoder addTechVia [$tech findVia VIA56]
$encoder addPoint $x [expr {$y + 10 * $dbu}]
$encoder end
puts [format "Dropped %s to M5 for 10 um at (%.3f, %.3f) um" [$trunk getName] [expr {$x / double($dbu)}] \
  [expr {$y / double($dbu)}]]

file mkdir [file dirname $::env(CASE_DB)]
write_db $::env(CASE_DB)
puts "Wrote $::env(CASE_DB)"
