# Hold repair with delay cells
# The platform's dont-use list bars every *xp* cell, and with it the HB delay cells. Hold repair with plain
# buffers took about three buffers for each fill input of the lane and crowded its north-east corner, so the
# slowest flavour's HB cells are freed for this repair alone.

proc repair_hold {setup_margin hold_margin scan_enable_port} {
  set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_R]
  if {![llength $delay_cells]} {
    error "no HB delay cells in the loaded libraries"
  }
  unset_dont_use $delay_cells

  # The scan enable is freed from its case analysis so that the shift paths get their hold repair too.
  unset_case_analysis [get_ports $scan_enable_port]
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin
  set_case_analysis 0 [get_ports $scan_enable_port]
  set_dont_use $delay_cells
}
