# Beam 2 moved 0.54 um east, out of the beams' column
source [file join [file dirname [info script]] lib.tcl]

set beam [find_inst u_beam2]
set box [$beam getBBox]
$beam setPlacementStatus PLACED
$beam setLocation [expr {[$box xMin] + [um 0.54]}] [$box yMin]
$beam setPlacementStatus LOCKED
finish
