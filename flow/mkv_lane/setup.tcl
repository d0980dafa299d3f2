# Lane settings

set design mkv_lane
set sdc_func flow/sdc/mkv_lane.func.sdc
set sdc_shift flow/sdc/mkv_lane.shift.sdc
set clock_period 888

# Macros
set macro_cells {fakeram7_64x256 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach cell $macro_cells {
  lappend macro_lefs $platform_dir/lef/$cell.lef
  lappend macro_libs $lib_dir/$cell.lib
}

# Floorplan
set core_utilization 0.56
# A lane taller and narrower than the first plan, at the same area, leaves the top a wider and taller column
# inside its die goal at about 1.4:1. At 91.8 x 100.4 um the top's cells filled 70 to 79% of most 10 um squares
# of the column at placement, and its detailed route had not converged after 18 passes (top-route-6).
set plan_size {88.0 106.0}
set core_margin 0.54
set macro_halo 2.0
set min_row_width 14.0
set tap_distance 25
set regfile_gap 20.0
set cache_regfile_gap 22.0
# M4 cannot cross a replay file and the lane has no M6, so with the files flush with the north edge the gaps
# between them were dead ends. A clock net from a buffer in one gap to leaves east of the next file ran 164 um
# round its south end, and its leaves came 60 ps late (lane-route-10). The channel holds no cells.
set regfile_edge_gap 4.32

# Pins
set signal_pin_layer M4
set clock_pin_layer M5
set pin_depth 0.240

# Routing
set min_routing_layer M2
set max_routing_layer M5

# Repair, in percent of each Liberty limit and in um of wire
# Below about 151 um, a wire limit adds delay (RSZ-0065).
set slew_margin 20
set cap_margin 20
set max_wire_length 150

# Placement
set place_density 0.62
set setup_margin 0

# Power grid
set rail_width 0.018
set strap_width 0.120
set strap_spacing 0.072
set strap_pitch 2.976

# Scan chains, by clock in the order of the scan ports
set scan_chain_clocks {clk clk clk clk ring_clk}
set sync_first_stage *.meta_reg
set scan_band 2.16

# Clock tree
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_ndr_layers {M4 M5}
set memory_clock_pins {clk rclk wclk}
set memory_clock_buffer BUFx12_ASAP7_75t_L
set hold_margin 10
set scan_enable_port scan_en

# Routing
set layer_adjustment 0.25
# Each flavour needs its own fill, since the placer keeps a flavour's cells apart from the others.
set fill_cells {}
foreach vt $vt_list {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Layout stream, with the memories' cells left empty
set gds_allow_empty {fake(ram|regfile).*}

# Views for the top
set view_corners {SS TT FF}
