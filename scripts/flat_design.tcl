# Flat top with its four lanes

# Netlists and parasitics default to the sign-off command's exports of each level's final layout, and then to the
# flow's final netlists. CHECK_PARASITICS=none times the wires as ideal, for runs on placed netlists only.

source flow/platform.tcl

# Find a level's final netlist
proc final_netlist {level variable} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set candidates [list $::env($variable)]
  } else {
    set candidates [list build/signoff/$level/layout/final.v build/$level/6_final.v]
  }
  foreach file $candidates {
    if {[file exists $file]} {
      return $file
    }
  }
  cannot_run "no final netlist of $level: none of [join $candidates {, }] exists"
}

# Read a SPEF with the path divider that it declares
proc read_parasitics {file corner args} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
    if {[string match {\*D_NET*} $line]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  puts "$::check_name: reading $file[expr {[llength $args] ? " for [lindex $args end]" : ""}]"
  read_spef {*}$args $file
  sta::set_path_divider /
}

# Stop unless the top and every lane carry parasitics on nearly all of their nets
# A level whose SPEF did not attach shows as thousands of drivers of nets without parasitics.
proc check_annotation {lanes} {
  set path [file join [setting REPORT_DIR /tmp] [string map {" " _} "unannotated_$::check_name.txt"]]
  file mkdir [file dirname $path]
  sta::redirect_file_begin $path
  report_parasitic_annotation -report_unannotated
  sta::redirect_file_end
  set channel [open $path]
  set text [read $channel]
  close $channel
  set missing {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    # Outputs that drive no net, such as the trees' dummy loads and unused memory outputs, need none
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [catch {get_full_name [get_nets -quiet -of_objects $pin]}]} {
      continue
    }
    set part [lindex [split $name /] 0]
    dict incr missing [expr {$part in $lanes ? $part : "top"}]
  }
  foreach part [concat top $lanes] {
    set count [expr {[dict exists $missing $part] ? [dict get $missing $part] : 0}]
    puts "$::check_name: $part has $count drivers without parasitics"
    if {$count > 1000} {
      cannot_run "the parasitics of $part did not attach: $count drivers have none"
    }
  }
}

# Read libraries, netlists, parasitics and one mode's constraints at one corner
proc read_flat_design {corner mode} {
  global lib_dir project_macros
  set corner [string toupper $corner]
  set name [string tolower $corner]
  set top_netlist [final_netlist mkv_top TOP_NETLIST]
  set lane_netlist [final_netlist mkv_lane LANE_NETLIST]
  set sdc [setting TOP_SDC flow/sdc/mkv_top.$mode.sdc]
  if {![file exists $sdc]} {
    cannot_run "no constraints $sdc"
  }

  # Find the parasitics before the long reads
  set spefs {}
  if {[setting CHECK_PARASITICS extracted] ne "none"} {
    foreach level {mkv_top mkv_lane} variable {TOP_SPEF LANE_SPEF} {
      set file [setting $variable build/signoff/$level/parasitics/$corner.spef]
      if {![file exists $file]} {
        cannot_run "parasitics are missing: no $file for $level at $corner"
      }
      dict set spefs $level $file
    }
  } else {
    puts "$::check_name: note: no parasitics are read, so every wire is ideal"
  }

  define_corners $name
  foreach lib [concat [cell_libs $corner] [lmap macro $project_macros {string cat $lib_dir/$macro.lib}]] {
    read_liberty -corner $name $lib
  }
  puts "$::check_name: reading $lane_netlist and $top_netlist"
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design mkv_top

  set lanes [lsort [lmap cell [get_cells u_lane*] {get_full_name $cell}]]
  if {[llength $lanes] != 4} {
    cannot_run "expected four lanes u_lane*, found [llength $lanes]"
  }
  # Read every SPEF into the one corner's set
  # With -corner, each read replaced the corner's whole set, so only the last lane read was timed with its wires
  # and the others and the top's tree ran on pin loads alone.
  if {[dict size $spefs]} {
    read_parasitics [dict get $spefs mkv_top] $name
    foreach lane $lanes {
      read_parasitics [dict get $spefs mkv_lane] $name -path $lane
    }
    check_annotation $lanes
  }

  set ::clock_tree_built 1
  puts "$::check_name: reading $sdc"
  source $sdc

  # Hold scan_en at 1 on the scan flops alone in shift mode
  # Every clock gate takes scan_en as its test enable, and an ICG whose SE is held at 1 passes no rising edge, so
  # the shift constraints leave every register behind a gate without a clock. The gates' SE pins are freed here.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
    set_case_analysis 1 $enables
    puts "$::check_name: scan_en held at 1 on [llength $enables] scan flop SE pins, free at the clock gates"
  }
  set extra [setting CHECK_EXTRA_SDC none]
  if {$extra ne "none"} {
    puts "$::check_name: reading $extra"
    source $extra
  }

  # Carry the lanes' scan-input exception into the flat netlist
  # The top's functional constraints end it at the lanes' scan_in pins, which are endpoints only in the lane's view.
  # Flat, the same paths run on through those pins to the flip-flops' SI pins, so they are excepted through them.
  # The proof is make check-scan-in-func.
  if {[info exists clk_scan_inputs] && [info exists lane_scan_pins]} {
    set_false_path -setup -from $clk_scan_inputs -through $lane_scan_pins
    puts "$::check_name: setup excepted from the clk scan ports through [llength $lane_scan_pins] lane scan_in pins"
  }

  # The top's constraints derate only its own SRAMs. The lanes' SRAM views are typical only too, so they get the
  # lane constraints' doubled derate here.
  set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64}]
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
  return $lanes
}

# List the clock pins of every flip-flop, latch and memory
# all_registers leaves out the register files' write clock pins, so the memories' clock pins are taken from their
# Liberty ports instead.
proc register_clock_pins {} {
  global project_macros
  set pins [all_registers -clock_pins]
  foreach macro $project_macros {
    set clock_ports [lmap port [get_lib_pins -quiet */$macro/*] {
      expr {[get_property $port is_clock] ? [get_property $port name] : [continue]}
    }]
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $macro"] {
      foreach port [lsort -unique $clock_ports] {
        lappend pins [get_pins [get_full_name $cell]/$port]
      }
    }
  }
  return [lsort -unique $pins]
}

# List the pins that miss a rising or a falling clock arrival
proc pins_without_clock {pins} {
  set missing {}
  foreach pin $pins {
    foreach edge {rise fall} {
      if {[string equal -nocase [get_property $pin arrival_max_$edge] -inf]} {
        lappend missing [get_full_name $pin]
        break
      }
    }
  }
  return $missing
}
