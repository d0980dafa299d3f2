# Shift constraints with scan_en held at the clock gates

# Holds scan_en at 1 at its port again, as the shift constraints do, once the flat design has freed it at the clock
# gates. It is read through CHECK_EXTRA_SDC for the negative test of scripts/flat_timing.tcl, which must then find
# the registers behind the gates without a clock.
set_case_analysis 1 [get_ports scan_en]
