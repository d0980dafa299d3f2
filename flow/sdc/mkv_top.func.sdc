# Top constraints, functional mode

source /opt/signoff/sdc.tcl

set clk_period 888
set ring_period 5000
set request_budget 400
set result_budget 311
set update_budget 489
set ring_budget 2500
set scan_budget 450

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank SRAM view is typical only, so it gets twice the cell derate.
set typical_only [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only

# Functional mode holds the scan controls low, as the interface requires.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports *]

# Ports on clk
set clk_reference [at_mean_arrival clk]

# Requests
set_input_delay {*}$clk_reference -max $request_budget [get_ports {req0_valid req0_data[*] req1_valid req1_data[*]}]
set_input_delay {*}$clk_reference -min 0 [get_ports {req0_valid req0_data[*] req1_valid req1_data[*]}]
set_output_delay {*}$clk_reference -max $request_budget [get_ports {req0_ready req1_ready}]
set_output_delay {*}$clk_reference -min 0 [get_ports {req0_ready req1_ready}]

# Results
set_input_delay {*}$clk_reference -max $result_budget [get_ports {res0_ready res1_ready}]
set_input_delay {*}$clk_reference -min 0 [get_ports {res0_ready res1_ready}]
set_output_delay {*}$clk_reference -max $result_budget [get_ports {res0_valid res0_data[*] res1_valid res1_data[*]}]
set_output_delay {*}$clk_reference -min 0 [get_ports {res0_valid res0_data[*] res1_valid res1_data[*]}]

# Context update
set_input_delay {*}$clk_reference -max $update_budget [get_ports {upd_valid upd_index[*] upd_data[*]}]
set_input_delay {*}$clk_reference -min 0 [get_ports {upd_valid upd_index[*] upd_data[*]}]
set_output_delay {*}$clk_reference -max $update_budget [get_ports {upd_ready upd_done}]
set_output_delay {*}$clk_reference -min 0 [get_ports {upd_done upd_ready}]

# Scan chains on clk: four in each lane and ten in the top
set clk_chains {}
for {set chain 0} {$chain < 30} {incr chain} {
  if {$chain % 5 != 4 || $chain >= 20} {
    lappend clk_chains $chain
  }
}
set clk_scan_inputs [get_ports [lmap chain $clk_chains {string cat scan_in\[$chain\]}]]
set clk_scan_outputs [get_ports [lmap chain $clk_chains {string cat scan_out\[$chain\]}]]
set_input_delay {*}$clk_reference -max $scan_budget $clk_scan_inputs
set_input_delay {*}$clk_reference -min 0 $clk_scan_inputs
set_output_delay {*}$clk_reference -max $scan_budget $clk_scan_outputs
set_output_delay {*}$clk_reference -min 0 $clk_scan_outputs

# The lanes' scan inputs on clk carry no setup check in this mode
# The kit's scan flip-flop checks SI against its clock whatever SE holds, so the lane's views keep a setup arc at
# each scan_in pin in every mode. With scan_en at 0 a value at a lane's scan_in pin reaches only SI pins of
# flip-flops whose next state then ignores SI, and each lane's scan_en pin follows the top's scan_en port, held at 0
# above: scripts/scan_in_func.tcl proves both on the final netlists (make check-scan-in-func). Their hold check
# stays, and the shift mode times the same pins against its own budget.
set lane_scan_pins [get_pins [concat {*}[lmap lane {0 1 2 3} {lmap chain {0 1 2 3} {string cat u_lane$lane/scan_in\[$chain\]}}]]]
set_false_path -setup -from $clk_scan_inputs -to $lane_scan_pins

# Ports on ring_clk, the ring and one scan chain in each lane and in the top
set ring_reference [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in ring_shift ring_update scan_in[4] scan_in[9] scan_in[14] scan_in[19] scan_in[30]}]
set ring_outputs [get_ports {ring_out scan_out[4] scan_out[9] scan_out[14] scan_out[19] scan_out[30]}]
set_input_delay {*}$ring_reference -max $ring_budget $ring_inputs
set_input_delay {*}$ring_reference -min 0 $ring_inputs
set_output_delay {*}$ring_reference -max $ring_budget $ring_outputs
set_output_delay {*}$ring_reference -min 0 $ring_outputs

# Asynchronous resets
# rst_n and ring_rst_n are asserted without a clock and each enters a two-stage synchronizer in its own domain. They
# carry a zero delay on their own clock only so that the synchronizers' first stages count as constrained.
# One period of the faster clock bounds their wires so that both edges settle within a cycle of the synchronizer,
# and a hold check has no meaning.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The clocks are asynchronous. Each crossing is a two-stage synchronizer or data held behind a synchronized toggle,
# so one period of the faster clock bounds the skew between held bits, and a hold check has no meaning.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
