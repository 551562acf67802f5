# Top: an inverter pair of the north channel's island beside the AHB slave into a nearby net
# with slack, and revision bit 0 moved from its tie-low to the tie-high of the nearest island,
# which makes ID read revision 8'h03
source [file join [file dirname [info script]] inverter_pair.tcl]
inverter_pair ahb 15.0 100.0

set revision_tie [$block findInst {u_ahb.u_revision.g_bit[0].g_low.u_tie}]
if {$revision_tie eq "NULL"} {
  error "no tie cell for revision bit 0"
}
lassign [$revision_tie getLocation] tie_x tie_y
set nearest ""
set nearest_distance 1e12
foreach inst [$block getInsts] {
  if {![regexp {^spare_.+_tiehi\d+$} [$inst getName]] || [[$inst findITerm H] getNet] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $tie_x, $y - $tie_y) / $dbu}]
  if {$distance < $nearest_distance} {
    set nearest [$inst getName]
    set nearest_distance $distance
  }
}
if {$nearest eq ""} {
  error "no free spare tie-high"
}
set revision_net [[$revision_tie findITerm L] getNet]
puts [format "eco: revision bit 0 (%s) from %s to %s, %.1f um away" [$revision_net getName] \
  [$revision_tie getName] $nearest $nearest_distance]
lappend eco_connections [list $nearest H eco_revision_0]
foreach iterm [$revision_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend eco_connections [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] eco_revision_0]
  }
}
