# Top settings

set design mkv_top
set sdc_func flow/sdc/mkv_top.func.sdc
set sdc_shift flow/sdc/mkv_top.shift.sdc
set clock_period 888

# Macros, the lane from its own abstract
set macro_cells {fakeram7_256x256}
set macro_lefs [list $platform_dir/lef/fakeram7_256x256.lef]
set macro_libs [list $lib_dir/fakeram7_256x256.lib]
set block_cells {mkv_lane}
# Every stage reads the lane's routed views, so that the database holds the master of the views' LEF. A floorplan
# from the lane's placed abstract kept that master to the end, and its LEF differed from the views' in 11 places
# (top-signoff-2).
if {[info exists ::env(FLOW_BLOCK_DIR)]} {
  set block_dir $::env(FLOW_BLOCK_DIR)
} else {
  set block_dir build/mkv_lane/views
}
set block_lefs [list $block_dir/mkv_lane.lef]
set block_gds [list [file dirname $block_dir]/6_final.gds]
proc block_libs {corner} {
  global block_dir
  foreach name [list [string tolower $corner] [string toupper $corner]] {
    if {[file exists $block_dir/mkv_lane_$name.lib]} {
      return [list $block_dir/mkv_lane_$name.lib]
    }
  }
  error "no $corner view of the lane in $block_dir"
}

# Floorplan
set die_size {285.0 205.0}
set lane_channel 10.0
set logic_strip 25.0
set lane_gap 2.0
set core_margin 0.54
# The column is as wide as the die goal allows with the lanes of 88.3 x 104.8 um.
set top_utilization 0.454
set macro_halo 2.0
set min_row_width 14.0
set tap_distance 25
set lane_places {
  u_lane0 {north west R0}
  u_lane1 {south west MX}
  u_lane2 {south east R180}
  u_lane3 {north east MY}
}

# Pins
set request_layer M6
set result_layer M6
set update_layer M7
set ring_layer M7
set clock_layer M7
set pin_depth 0.320
# Request and result pins, M6 tracks from one to the next (see the floorplan)
set port_track_step 4.0

# Power feed
# At a 50 um pitch each bump fed one M9 strap of its supply, and most of the top's 3.3% to 3.7% of static drop
# built in the M8 and M9 mesh around those points (top-signoff-1).
set bump_pitch 40.0
set bump_pad 16.0

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Repair, in percent of each Liberty limit
# No wire limit: the top's long wires cross the lanes and the banks on M6 and M7, where no row can take a buffer.
# With a 150 um limit, the wire buffers on those nets were carried up to 48 um off their route (top-grt-7). The
# slew and capacitance limits still buffer the nets that need it.
set slew_margin 20
set cap_margin 20
set max_wire_length 0
# The lane's view gives its input pins no slew limit, so without one of its own the repair left a 200 um net from
# scan_in[13] to u_lane2/scan_in[3] unbuffered, with a 497 ps slew at the lane's pin (top-grt-10).
set repair_max_slew 320
# Cells that a repair leaves inside a lane or a bank move towards their loads before legalization. With a depth
# of 5 um, the repair's buffers at the request pins, 0.5 um inside lane 1, were legalized 145 um away into the
# column, a chain of five on each pin's net (top-route-4).
set pull_depth 0.0
# Each net between a signal port and its port buffer is left as it stands by the repair: the placement stage puts
# the buffers of the request and result pins in the channel rows nearest their pins, and a buffer that the repair
# added on such a net would stand between the pin and that spot.
set keep_port_nets 1
# The port buffers of the request and result pins stand in the channel rows beside the die's edge (see the
# placement stage). At 1.8 um a buffer along each of the 20 rows, the 388 buffers of an edge take about 35 um of
# the channel, so that their wires cross the channel's edge at about 22 a micron, half of what M3, M5 and M7 hold.
set port_buffer_edges {west east}
set port_buffer_step 1.8

# Placement
set place_density 0.60
# The request and result pins sit at the die's edge beyond the lanes, and the global placer leaves some cells
# over a lane, up to a lane's width from the nearest row. The legalizer's default reach (500 sites, 100 rows)
# left one of the top's result buffer registers without a site (DPL-0036).
set legalize_reach {120 60}
set setup_margin 0

# Power grid
# M8 and M9 take straps of the layer's greatest width, 2 um, at a 6 um pitch, so that a 16 um pad covers two or
# three straps of its supply.
# Sign-off takes a lane's current in at the pin shapes of its abstract, most of them at the ends of its M5 straps
# on the lane's north and south edges. At an M6 pitch of 5.4 um the VDD strap overhung the upper lanes' south edge
# by 0.03 um, pdngen dropped its vias there (PDN-0195), and the current ran 5.5 um along each M5 pin, about 7 mV
# of a 13 mV drop. At 5.44 um a strap of each supply lies wholly inside every lane edge. M7 straps at the M6
# pitch carry the current up to M8.
set rail_width 0.018
# The M6 straps over each lane's current lines stand this far inside its north and south edges (see the power grid).
# The pattern's offset is the first strap's centre from the lane's lower edge.
set lane_line_margin 0.05
proc lane_line_pattern {} {
  global grid_straps lane_line_margin
  lassign [dict get $grid_straps M6] width spacing
  set height [expr {[[[ord::get_db] findMaster mkv_lane] getHeight] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  return [list [expr {$lane_line_margin + $width / 2}] [expr {($height - 2 * $lane_line_margin - 2 * $width - $spacing) / 2}]]
}
set grid_straps {
  M5 {0.120 0.072 5.400}
  M6 {0.288 0.096 5.440}
  M7 {0.288 0.096 5.400}
  M8 {2.000 1.000 6.000}
  M9 {2.000 1.000 6.000}
}

# Scan chains, by clock in the order of the top's own scan ports from scan_first_chain on
# The lanes' chains pass straight through to the first top ports.
set scan_first_chain 20
set scan_chain_clocks {clk clk clk clk clk clk clk clk clk clk ring_clk}
set sync_first_stage *.meta_reg
set scan_band 2.16
set scan_enable_port scan_en

# Timing repair
set hold_margin 10
# The ECO repairs hold to 20 ps. Repaired to 10 ps on its own extraction, the update inputs into bank 0 ended at
# +5.5 ps after the ECO's full route and at -2.8 ps in sign-off's extraction at FF (top-signoff-2).
set eco_hold_margin 20
# The ECO routes every signal net again once it has changed more cells than this (see the ECO stage). Its
# incremental route of 1,204 changed cells among the logic strip's wires stopped on flops' pins without access
# and then at 3,479 markers (top-route-8).
set eco_reroute_limit 300

# Clock tree
# Each leaf of the clk trees is cut to at most 16 sinks within 25 um on each side, the tree builder's own cluster
# diameter, and driven by a BUFx12 fixed at its sinks' centre (see the clock stage).
set leaf_sink_limit 16
set leaf_span 25.0
set leaf_master BUFx12_ASAP7_75t_L
# The clock-pin slew at TT is checked on the clock and global routing stages' estimates before detailed routing.
# Sign-off's limit is 60 ps; on release 1.0's layout the routed, extracted slew of the worst pins stood about 4 ps
# above the tree's estimate, so the estimate must stay under 54 ps.
set clock_slew_ports {clk ring_clk}
set slew_estimate_limit 54.0

# Routing
# Over the banks and the lanes only M6 runs east-west, and the first global route of the top overflowed there,
# over the banks, at 30% derating. The upper layers carry only long wires, so they keep more of their tracks.
# The column's north-south wires crowd M3 and M5 in the middle band and the logic strip, while M7 carries 16% of
# its tracks: with 0.15 on M3 and M5 and none on M7, the first routing iteration overflowed by 174 tracks in place
# of 835 (top-grt-4). With the wire limit off, the first route of top-grt-8 left 27 gcells of the column one track
# over, 19 of them north-south, and 5 points less on M2 to M5 left 20 (top-grt-9), round the clock gates at the
# centre and along the trunk.
# On the wider column the adjustments of top-grt-6 return, whose detailed route ended clean in 95 minutes
# (top-route-3). With 10 points less on M2 to M5, global routing passed but detailed routing stalled in the strip.
set layer_adjustment {M2 0.25 M3 0.15 M4 0.25 M5 0.15 M6 0.05 M7 0.0}
# Each flavour needs its own fill, since the placer keeps a flavour's cells apart from the others.
set fill_cells {}
foreach vt $vt_list {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Layout stream, with the banks' cells left empty and the lane from its own stream
set gds_allow_empty {fake(ram|regfile).*}
