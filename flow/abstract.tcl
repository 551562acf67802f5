# Views of a routed partition for the top: abstract and the timing model of one corner

# The model is timed without the driving cell of the top's repeaters, which would otherwise
# count into every arc and make hold at the top look better than flat timing does
set routed [file rootname $::env(IN)]
set sdc_file [open $::env(SDC)]
set constraints [read $sdc_file]
close $sdc_file
set ::env(SDC) [file rootname $::env(OUT)].sdc
set sdc_file [open $::env(SDC) w]
puts $sdc_file [join [lsearch -all -inline -not [split $constraints \n] {set_driving_cell *}] \n]
close $sdc_file

set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]

read_spef $routed.spef
read_constraints

# The abstract covers each layer that the partition uses over the whole block, its signal
# pins included, and the top's router counts any wire that reaches such a pin as a short
# with the cover. Each pin on the north and south edges therefore gets a slot in the cover
# of its own layer, open to the edge, which keeps the spacing to wide metal on each side and
# beyond the pin's inner end. The top reaches the pin along its layer; the layers above stay
# closed.
proc open_pin_slots {lef_file} {
  set file [open $lef_file]
  set lines [split [read $file] \n]
  close $file

  set pins {}
  set use ""
  set layer ""
  foreach line $lines {
    set words [string map {; ""} [string trim $line]]
    switch -glob -- $line {
      "  PIN *" { set use "" }
      "    USE *" { set use [lindex $words 1] }
      "      LAYER *" { set layer [lindex $words 1] }
      "        RECT *" {
        if {$use eq "SIGNAL"} {
          dict lappend pins $layer [lrange $words 1 4]
        }
      }
    }
  }

  set margin 0.096
  set result {}
  set layer ""
  foreach line $lines {
    set words [string map {; ""} [string trim $line]]
    if {[string match "    LAYER *" $line]} {
      set layer [lindex $words 1]
    } elseif {[string match "     RECT *" $line] && [dict exists $pins $layer]} {
      lassign [lrange $words 1 4] left bottom right top
      set inner_bottom $bottom
      set inner_top $top
      set south {}
      set north {}
      foreach pin [dict get $pins $layer] {
        lassign $pin pin_left pin_bottom pin_right pin_top
        set slot [list [expr {$pin_left - $margin}] [expr {$pin_right + $margin}]]
        if {$pin_bottom <= 0.0} {
          lappend south $slot
          set inner_bottom [expr {max($inner_bottom, $pin_top + $margin)}]
        } elseif {$pin_top >= $top + $bottom} {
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
    lappend result $line
  }

  set file [open $lef_file w]
  puts -nonewline $file [join $result \n]
  close $file
}

write_abstract_lef -bloat_occupied_layers $output
open_pin_slots $output
write_timing_model -library_name $level $output_stem.lib
