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
# with the cover. Each pin therefore gets a slot in the cover of its own layer, open to its
# edge, which keeps the spacing to wide metal on each side and beyond the pin's inner end. The
# top reaches the pin along its layer; the layers above stay closed. A layer's pins stand on
# the west and east edges or on the south and north edges, never on both pairs.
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

      # Edge of each pin, and the inner edge of the cover on that side
      set inner [dict create west $left east $right south $bottom north $top]
      set slots [dict create west {} east {} south {} north {}]
      foreach pin [dict get $pins $layer] {
        lassign $pin pin_left pin_bottom pin_right pin_top
        if {$pin_left <= $left} {
          dict lappend slots west [list [expr {$pin_bottom - $margin}] [expr {$pin_top + $margin}]]
          dict set inner west [expr {max([dict get $inner west], $pin_right + $margin)}]
        } elseif {$pin_right >= $right} {
          dict lappend slots east [list [expr {$pin_bottom - $margin}] [expr {$pin_top + $margin}]]
          dict set inner east [expr {min([dict get $inner east], $pin_left - $margin)}]
        } elseif {$pin_bottom <= $bottom} {
          dict lappend slots south [list [expr {$pin_left - $margin}] [expr {$pin_right + $margin}]]
          dict set inner south [expr {max([dict get $inner south], $pin_top + $margin)}]
        } elseif {$pin_top >= $top} {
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
        set pieces {}
        set from $low
        foreach slot [lsort -real -index 0 $band_slots] {
          lassign $slot slot_low slot_high
          if {$slot_low > $from} {
            lappend pieces [list $from $slot_low]
          }
          set from [expr {max($from, $slot_high)}]
        }
        if {$from < $high} {
          lappend pieces [list $from $high]
        }
        foreach piece $pieces {
          lassign $piece piece_low piece_high
          if {$vertical} {
            lappend result [format "     RECT  %.3f %.3f %.3f %.3f ;" $band_low $piece_low $band_high $piece_high]
          } else {
            lappend result [format "     RECT  %.3f %.3f %.3f %.3f ;" $piece_low $band_low $piece_high $band_high]
          }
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

# Supply pins drawn where the top lands on them: one shape at each feed site of the committed
# feed file, which feed-sites-check holds to the routed top
set feeds [file join [file dirname $flow_dir] signoff $level.feeds.toml]
if {[catch {exec python3 [file join $flow_dir abstract_supply.py] $output $feeds $feed_strap_width} message]} {
  puts "Error: abstract supply pins: $message"
  exit 1
}
puts $message
write_timing_model -library_name $level $output_stem.lib
