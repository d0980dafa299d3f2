# Layout picture with cells and macros only
# The supply rails and the routing cover every cell at this scale, so every layer and net is hidden.

proc save_layout_picture {path width} {
  set options {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] == 0 && ![string match V* [$layer getName]]} {
      continue
    }
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
  save_image -width $width {*}$options -display_option {Nets/* false} $path
  puts "Wrote $path"
}
