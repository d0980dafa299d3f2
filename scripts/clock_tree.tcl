# Clock tree of the flat top

set check_name clock_tree
source [file dirname [info script]]/check_common.tcl
source [file dirname [info script]]/flat_design.tcl
set corner [setting CHECK_CORNER SS]
set clock [setting CHECK_CLOCK clk]
set insertion_limit [setting INSERTION_LIMIT 595]
set skew_limit [setting SKEW_LIMIT 100]
set spread_limit [setting SPREAD_LIMIT 15]
set check_name "clock_tree $corner"
set lanes [read_flat_design $corner func]

# Collect the late arrival of the rising edge at every register of the clock
# Clock gates are left out because they sit ahead of their registers by design.
set arrivals {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock]] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e6} {
    incr unclocked
    continue
  }
  lappend arrivals [list [get_full_name $pin] $arrival]
}
if {![llength $arrivals]} {
  cannot_run "no register is clocked by $clock"
}
if {$unclocked} {
  puts "$check_name: $unclocked register clock pins have no arrival"
  incr check_misses
}
set arrivals [lsort -real -index 1 $arrivals]
lassign [lindex $arrivals 0] early_pin early
lassign [lindex $arrivals end] late_pin late
puts [format "%s: %d registers on %s, earliest %.1f ps at %s, latest %.1f ps at %s" \
  $check_name [llength $arrivals] $clock $early $early_pin $late $late_pin]

# Report the worst slew at the registers' clock pins
set slews [lsort -real -index 1 [lmap entry $arrivals {
  list [lindex $entry 0] [get_property [get_pins [lindex $entry 0]] slew_max]
}]]
lassign [lindex $slews end] slow_pin slow
puts [format "%s: worst clock slew %.1f ps at %s" $check_name $slow $slow_pin]

# Split the registers between the top and each lane
foreach part [concat top $lanes] {
  dict set parts $part {}
}
foreach entry $arrivals {
  set part [lindex [split [lindex $entry 0] /] 0]
  if {$part ni $lanes} {
    set part top
  }
  dict lappend parts $part [lindex $entry 1]
}
dict for {part values} $parts {
  if {![llength $values]} {
    puts "$check_name: no $clock register in $part"
    incr check_misses
    continue
  }
  puts [format "%s:   %-8s %6d registers, %7.1f to %7.1f ps" $check_name $part [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Read each lane's tap at the cells behind its clock pin
set taps {}
foreach lane $lanes {
  set loads [get_pins -quiet -of_objects [get_nets $lane/$clock] -filter "direction == input"]
  set values [lmap pin $loads {get_property $pin arrival_max_rise}]
  if {![llength $values]} {
    puts "$check_name: no cell behind $lane/$clock"
    incr check_misses
    continue
  }
  set tap [expr {[tcl::mathfunc::max {*}$values]}]
  puts [format "%s: tap of %s %.1f ps at %d pins" $check_name $lane $tap [llength $values]]
  lappend taps $tap
}

judge "insertion delay" $late ps <= $insertion_limit
judge "flat skew, top and lanes" [expr {$late - $early}] ps <= $skew_limit
if {[llength $taps] == [llength $lanes]} {
  judge "spread of the lane taps" [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}] ps <= $spread_limit
}
finish
