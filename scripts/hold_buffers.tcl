# Hold buffer area

set check_name hold_buffers
source [file dirname [info script]]/check_common.tcl
set limit [setting CHECK_LIMIT 10.0]
set patterns [setting HOLD_PATTERN {hold* eco_hold_*}]
set block [read_checked_db [setting CHECK_DB]]

# Add up the area of all logic cells and of those that hold repair inserted
# repair_timing -hold names each buffer hold<N> and its output net net<N>; the flow's ECO names its delay cells
# eco_hold_<N>.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[cell_kind $master] ne "logic"} {
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {[llength [lmap pattern $patterns {if {![string match $pattern $name]} continue; set pattern}]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr masters [$master getName]
  }
}
if {$cell_area == 0} {
  cannot_run "no standard cells in [$block getName]"
}
puts [format "%s: %s has %.1f um2 of standard cells, %d hold buffers (%s) with %.1f um2" \
  $check_name [$block getName] $cell_area $hold_count [join $patterns {, }] $hold_area]
dict for {name count} $masters {
  puts "$check_name:   $count x $name"
}

judge "hold buffer area" [expr {100.0 * $hold_area / $cell_area}] % < $limit
finish
