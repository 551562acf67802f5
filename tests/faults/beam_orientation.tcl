# Beam 2 mirrored in its place
source [file join [file dirname [info script]] lib.tcl]

set beam [find_inst {*beam*2*}]
set box [$beam getBBox]
set x [$box xMin]
set y [$box yMin]
$beam setPlacementStatus PLACED
$beam setOrient MY
$beam setLocation $x $y
$beam setPlacementStatus LOCKED
finish
