# Beam 0 moved south until the channel above it is 1 um deeper than the plain limit, or 1 um
# deeper than it is where it already exceeds that
source [file join [file dirname [info script]] lib.tcl]

set beam [find_inst {*beam*0*}]
set box [$beam getBBox]
set depth [expr {[[$block getDieArea] yMax] - [$box yMax]}]
set shift [expr {max([um 1.0], [um 12.0] - $depth + [um 1.0])}]
if {[$box yMin] - $shift < [[$block getDieArea] yMin]} {
  error "the south strip is too shallow to move [$beam getName] [expr {double($shift) / $dbu}] um south"
}
$beam setPlacementStatus PLACED
$beam setLocation [$box xMin] [expr {[$box yMin] - $shift}]
$beam setPlacementStatus LOCKED
finish
