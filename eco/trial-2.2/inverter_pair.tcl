# An inverter pair of an island's spares, put into a net with setup slack to spare near the
# island: the net's driver feeds the first inverter, and the second drives the net's one load.
# Sourced by an edit file; appends to eco_connections.

# Nets with one driver and one load, both within REACH um of the island's inverters, and at
# least MIN_SLACK of setup slack at the load, in the constraints' unit (ps); the one whose load
# is nearest wins. An inverter pair adds about 20 ps.
proc inverter_pair {island reach min_slack} {
  set first spare_${island}_inv0
  set second spare_${island}_inv1
  set anchor [$::block findInst $first]
  if {$anchor eq "NULL" || [$::block findInst $second] eq "NULL"} {
    error "island $island has no inverters $first and $second"
  }
  lassign [$anchor getLocation] anchor_x anchor_y

  set best {}
  set best_distance 1e12
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net isSpecial]} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver {}
    set load {}
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    if {$driver eq "" || $load eq ""} {
      continue
    }
    set load_inst [$load getInst]
    set master [[$load_inst getMaster] getName]
    if {[$load_inst isDoNotTouch] || [string match spare_* [$load_inst getName]] || ![string match *_ASAP7_* $master]} {
      continue
    }
    set distance 0
    foreach iterm [list $driver $load] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {max($distance, hypot($x - $anchor_x, $y - $anchor_y) / $::dbu)}]
    }
    if {$distance > $reach || $distance >= $best_distance} {
      continue
    }
    set pin [get_pins -quiet "[$load_inst getName]/[[$load getMTerm] getName]"]
    if {[llength $pin] == 0} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack < $min_slack} {
      continue
    }
    set best [list $net $load $slack]
    set best_distance $distance
  }
  if {$best eq ""} {
    error "no net within $reach um of island $island has $min_slack ps of setup slack"
  }

  lassign $best net load slack
  set net_name [$net getName]
  set load_name [[$load getInst] getName]
  set pin_name [[$load getMTerm] getName]
  puts [format "eco: inverter pair of island %s into %s ahead of %s/%s, %.1f ps of setup slack, load %.1f um away" \
    $island $net_name $load_name $pin_name $slack $best_distance]
  lappend ::eco_connections \
    [list $first A $net_name] \
    [list $first Y eco_pair_${island}_0] \
    [list $second A eco_pair_${island}_0] \
    [list $second Y eco_pair_${island}_1] \
    [list $load_name $pin_name eco_pair_${island}_1]
}
