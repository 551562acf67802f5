# Abstract of the routed top for chip integration

read_db $::env(IN)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_bottom [expr {double([$die yMin]) / $dbu}]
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
# beside and beyond the pin, or the chip's router sees every wire to the pin as a short.
# M9 holds nothing but the supply pins, so it is left open for the chip's grid. M8 keeps its
# cover: the mesh there is no pin, only its ends at the east and west edges are.
set margin 0.096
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
      set inner_bottom $bottom
      set inner_top $top
      set south {}
      set north {}
      foreach pin [dict get $pins $layer] {
        lassign $pin pin_left pin_bottom pin_right pin_top
        set slot [list [expr {$pin_left - $margin}] [expr {$pin_right + $margin}]]
        if {$pin_bottom <= $die_bottom} {
          lappend south $slot
          set inner_bottom [expr {max($inner_bottom, $pin_top + $margin)}]
        } elseif {$pin_top >= $die_top} {
          lappend north $slot
          set inner_top [expr {min($inner_top, $pin_bottom - $margin)}]
        } else {
          error "pin at $pin on $layer is on neither the north nor the south edge"
        }
      }
      lappend result [format "     RECT  %.3f %.3f %.3f %.3f ;" $left $inner_bottom $right $inner_top]
      foreach band [list [list $bottom $inner_bottom $south] [list $inner_top $top $north]] {
        lassign $band band_bottom band_top slots
        if {$band_top <= $band_bottom} {
          continue
        }
        set from $left
        foreach slot [lsort -real -index 0 $slots] {
          lassign $slot slot_left slot_right
          if {$slot_left > $from} {
            lappend result [format "     RECT  %.3f %.3f %.3f %.3f ;" $from $band_bottom $slot_left $band_top]
          }
          set from [expr {max($from, $slot_right)}]
        }
        if {$from < $right} {
          lappend result [format "     RECT  %.3f %.3f %.3f %.3f ;" $from $band_bottom $right $band_top]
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
