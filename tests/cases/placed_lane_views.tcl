# Lane views from its placed database

# Writes an abstract and a slow-corner Liberty of the placed lane in place of its routed views, so that the top's
# floorplan stage and its check can run in CI before the lane is routed. The outline and pins of the lane are
# fixed at its floorplan, so the top's floorplan comes out as it does on the routed views.
source flow/common.tcl
set views $::env(CASE_VIEWS)
file mkdir $views
read_views [list $slow_corner]
read_db $::env(CASE_SOURCE)
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Write the Liberty on placement estimates, without the driving cell as in the routed views
set ::writing_abstract 1
read_constraints $sdc_func
set_wire_parasitics
estimate_parasitics -placement
write_timing_model -library_name ${design}_$slow_corner -cell_name $design $views/${design}_$slow_corner.lib
puts "Wrote $views/$design.lef and $views/${design}_$slow_corner.lib from $::env(CASE_SOURCE)"
