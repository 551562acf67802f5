# The adaptation partition moved east until the west column is 1 um wider than the limit
source [file join [file dirname [info script]] lib.tcl]

set adapt [find_inst u_adapt]
set beam [find_inst {*beam*1*}]
set box [$adapt getBBox]
set column [expr {[$box xMin] - [[$beam getBBox] xMax]}]
$adapt setPlacementStatus PLACED
$adapt setLocation [expr {[$box xMin] + [um 13.0] - $column}] [$box yMin]
$adapt setPlacementStatus LOCKED
finish
