# GDS stream

set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source flow/platform.tcl
source flow/$level/setup.tcl

# Write the KLayout technology with the LEF paths counted from the DEF's folder
# KLayout resolves them against the DEF, and a wrong path only loses the vias with a warning.
# A level with hardened blocks adds their abstracts here and their streams below.
file mkdir $out/objects
set block_views [expr {[info exists block_lefs] ? $block_lefs : {}}]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $platform_dir/KLayout/asap7.lyt --output $out/objects/klayout.lyt \
  --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs {*}$block_views --reference-dir $out

# Stream the DEF with the cells' GDS, the platform's layer map and the cells kept as instances
# The memories have no layout, so their cells stay empty.
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
if {[info exists block_gds]} {
  lappend gds_files {*}$block_gds
}
exec klayout -zz -rd design_name=$design -rd in_def=$out/6_final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd out_file=$out/6_final.gds -rd tech_file=$out/objects/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "Wrote $out/6_final.gds"
