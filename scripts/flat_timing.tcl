# Flat timing of the top with its four lanes

set check_name flat_timing
source [file dirname [info script]]/check_common.tcl
source [file dirname [info script]]/flat_design.tcl
set corner [setting CHECK_CORNER SS]
set mode [setting CHECK_MODE func]
set report_dir [setting REPORT_DIR build/own_checks/flat_timing]
set check_name "flat_timing $mode $corner"
set lanes [read_flat_design $corner $mode]

# Find the register clock pins that no clock reaches
set clock_pins [register_clock_pins]
set unclocked [pins_without_clock $clock_pins]
puts "$check_name: [llength $clock_pins] register clock pins, [llength $unclocked] missing a clock arrival"
if {[llength $unclocked]} {
  puts "$check_name: first without a clock: [join [lrange $unclocked 0 4] {, }]"
}

# Find the worst setup and hold paths, over the whole design and across the lane boundary
file mkdir $report_dir
set report $report_dir/[string tolower ${mode}_$corner].txt
set boundary [get_pins [lmap lane $lanes {string cat $lane /*}]]
puts "$check_name: [llength $boundary] lane boundary pins, paths in $report"
set figures {}
file delete $report
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "%s: %s WNS %.1f ps, TNS %.1f ps" $check_name $check $worst $tns]
  set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set crossing ""
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set crossing [get_property $path slack]
    puts [format "%s: worst %s path across the lanes %.1f ps, from %s to %s" $check_name $check $crossing \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  } else {
    puts "$check_name: no $check path crosses the lane boundary"
    incr check_misses
  }
  dict set figures $check [list $worst $crossing]

  # Write the worst paths across the lanes, then the worst of each group
  sta::redirect_file_append_begin $report
  sta::report_line "$check paths across the lane boundary, $mode mode at $corner"
  sta::report_path_ends $paths
  sta::report_line "\nWorst $check paths, $mode mode at $corner"
  sta::report_path_ends [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  sta::redirect_file_end
}

judge "clock pins without an arrival" [llength $unclocked] pins <= 0
dict for {check values} $figures {
  lassign $values worst crossing
  judge "$check slack" $worst ps >= 0
  if {$crossing ne ""} {
    judge "$check slack across the lanes" $crossing ps >= 0
  }
}
finish
