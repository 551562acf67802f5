# Abstract of the routed top for chip integration

read_db $::env(IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {double([$die xMin]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# Signal pins by layer, each as {left bottom right top} in microns, and the supply pins on M9
set pins {}
set supply_m9 {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$bterm getSigType] eq "SIGNAL"} {
        dict lappend pins $layer [lmap value $corners {expr {double($value) / $dbu}}]
      } elseif {$layer eq "M9"} {
        lappend supply_m9 $corners
      }
    }
  }
}

# Signal routing stops at M7, so every strap of the grid on M9 must be one of those pins
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"
          && [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] ni $supply_m9} {
        error "[$net getName] has an M9 strap at [$wire xMin] [$wire yMin] that is no pin"
      }
    }
  }
}

set output $::env(OUT)
write_abstract_lef -bloat_occupied_layers $output

# Each layer in use is covered over the whole block. On a layer with signal pins the cover
# gets a slot open to the edge around each pin, keeping the spacing to wide metal (96 nm)
# beside and beyond the pin, or the chip's router sees every wire to the pin as a short. A
# layer's pins stand on the west and east edges or on the south and north edges, never on both
# pairs. M9 holds nothing but the supply pins, so it is left open for the chip's grid. M8 keeps
# its cover: the mesh there is no pin, only its ends at the east and west edges are.
set margin 0.096

# One piece of a band between slots, across the band on a vertical edge pair or along it
proc band_rect {vertical band_low band_high piece_low piece_high} {
  if {$vertical} {
    return [format "     RECT  %.3f %.3f %.3f %.3f ;" $band_low $piece_low $band_high $piece_high]
  }
  return [format "     RECT  %.3f %.3f %.3f %.3f ;" $piece_low $band_low $piece_high $band_high]
}

set file [open $output]
set lines [split [read $file] \n]
close $file

set result {}
set layer ""
set in_obs 0
foreach line $lines {
  set words [string map {; ""} [string trim $line]]
  if {$line eq "  OBS"} {
    set in_obs 1
  } elseif {$in_obs && $line eq "  END"} {
    set in_obs 0
  } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
    set layer [lindex $words 1]
    if {$layer eq "M9"} {
      continue
    }
  } elseif {$in_obs && [lindex $words 0] eq "RECT"} {
    if {$layer eq "M9"} {
      continue
    }
    if {[dict exists $pins $layer]} {
      lassign [lrange $words 1 4] left bottom right top

      # Edge of each pin, and the inner edge of the cover on that side
      set inner [dict create west $left east $right south $bottom north $top]
      set slots [dict create west {} east {} south {} north {}]
      foreach pin [dict get $pins $layer] {
        lassign $pin pin_left pin_bottom pin_right pin_top
        if {$pin_left <= $die_left} {
          dict lappend slots west [list [expr {$pin_bottom - $margin}] [expr {$pin_top + $margin}]]
          dict set inner west [expr {max([dict get $inner west], $pin_right + $margin)}]
        } elseif {$pin_right >= $die_right} {
          dict lappend slots east [list [expr {$pin_bottom - $margin}] [expr {$pin_top + $margin}]]
          dict set inner east [expr {min([dict get $inner east], $pin_left - $margin)}]
        } elseif {$pin_bottom <= $die_bottom} {
          dict lappend slots south [list [expr {$pin_left - $margin}] [expr {$pin_right + $margin}]]
          dict set inner south [expr {max([dict get $inner south], $pin_top + $margin)}]
        } elseif {$pin_top >= $die_top} {
          dict lappend slots north [list [expr {$pin_left - $margin}] [expr {$pin_right + $margin}]]
          dict set inner north [expr {min([dict get $inner north], $pin_bottom - $margin)}]
        } else {
          error "pin at $pin on $layer is on no edge"
        }
      }
      set vertical [expr {[llength [dict get $slots west]] + [llength [dict get $slots east]] > 0}]
      set horizontal [expr {[llength [dict get $slots south]] + [llength [dict get $slots north]] > 0}]
      if {$vertical && $horizontal} {
        error "pins on $layer stand on both pairs of edges"
      }

      set inner_left [dict get $inner west]
      set inner_right [dict get $inner east]
      set inner_bottom [dict get $inner south]
      set inner_top [dict get $inner north]
      lappend result [format "     RECT  %.3f %.3f %.3f %.3f ;" $inner_left $inner_bottom $inner_right $inner_top]

      # The bands between the inner cover and each edge, less the pins' slots
      if {$vertical} {
        set bands [list [list $left $inner_left [dict get $slots west]] [list $inner_right $right [dict get $slots east]]]
        set low $bottom
        set high $top
      } else {
        set bands [list [list $bottom $inner_bottom [dict get $slots south]] [list $inner_top $top [dict get $slots north]]]
        set low $left
        set high $right
      }
      foreach band $bands {
        lassign $band band_low band_high band_slots
        if {$band_high <= $band_low} {
          continue
        }
        set from $low
        foreach slot [lsort -real -index 0 $band_slots] {
          lassign $slot slot_low slot_high
          if {$slot_low > $from} {
            lappend result [band_rect $vertical $band_low $band_high $from $slot_low]
          }
          set from [expr {max($from, $slot_high)}]
        }
        if {$from < $high} {
          lappend result [band_rect $vertical $band_low $band_high $from $high]
        }
      }
      continue
    }
  }
  lappend result $line
}

set file [open $output w]
puts -nonewline $file [join $result \n]
close $file
