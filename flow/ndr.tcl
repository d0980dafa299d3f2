# Non-default rule for clock nets
# factors: a list of layer, width factor and spacing factor, each factor counting the layer's minimum.
# The kit's deck forbids a width that is an even multiple of the minimum on M4 to M7 (M4.W.3 to M7.W.3), and a
# wire wider than the minimum on M4 or M5 left Rect Only markers where it met a via or a pin, so a widened layer
# takes three times the minimum, and M4 and M5 keep the minimum width.
proc create_clock_rule {name factors} {
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set widths {}
  set spacings {}
  foreach {layer_name width_factor spacing_factor} $factors {
    if {$width_factor != 1 && $width_factor % 2 == 0} {
      error "a width of $width_factor times the minimum on $layer_name breaks the deck's width rule"
    }
    set layer [$tech findLayer $layer_name]
    lappend widths $layer_name [expr {$width_factor * [$layer getWidth] / double($dbu)}]
    lappend spacings $layer_name [expr {$spacing_factor * [$layer getSpacing] / double($dbu)}]
  }
  create_ndr -name $name -width $widths -spacing $spacings
}
