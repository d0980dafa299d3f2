# Macro pins on the routing tracks
# A macro's signal pins are squares of one wire width. Where a pin's centre misses every track of its layer, the
# router's wire into it leaves a step where the two meet, which breaks the rectangle-only rule and the end-of-line
# rules beside it.

# The track coordinates across a layer's preferred direction, as a dict for lookup
proc layer_tracks {layer} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "no track grid on [$layer getName]"
  }
  set coordinates [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set tracks {}
  foreach coordinate $coordinates {
    dict set tracks $coordinate 1
  }
  return $tracks
}

# Signal pin centres of an instance on a layer: a list of {pin coordinate} across the layer's direction
proc pin_centres {inst layer} {
  set centres {}
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set on_layer 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq [$layer getName]} {
          set on_layer 1
        }
      }
    }
    if {!$on_layer} {
      continue
    }
    set box [$iterm getBBox]
    if {$horizontal} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
    lappend centres [list [$mterm getName] $centre]
  }
  return $centres
}

# Distance in DBU from a pin centre up to the next track, 0 when on a track
proc track_step {centre layer} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set coordinates [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set pitch [expr {[lindex $coordinates 1] - [lindex $coordinates 0]}]
  set offset [lindex $coordinates 0]
  set remainder [expr {fmod($centre - $offset, $pitch)}]
  if {$remainder < 0} {
    set remainder [expr {$remainder + $pitch}]
  }
  return [expr {$remainder == 0 ? 0 : $pitch - $remainder}]
}

# Every signal pin of the instances on the layer that misses its tracks: one line for each
proc macro_pins_off_tracks {insts layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks [layer_tracks $layer]
  set found {}
  set checked 0
  foreach inst $insts {
    foreach centre [pin_centres $inst $layer] {
      lassign $centre pin coordinate
      incr checked
      if {$coordinate != int($coordinate) || ![dict exists $tracks [expr {int($coordinate)}]]} {
        lappend found "[$inst getName]/$pin at $coordinate DBU is off the $layer_name tracks"
      }
    }
  }
  if {!$checked} {
    error "no signal pin on $layer_name in [llength $insts] instances"
  }
  puts "Macro pins on $layer_name tracks: $checked checked, [llength $found] off their tracks"
  return $found
}
