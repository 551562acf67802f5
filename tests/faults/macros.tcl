# A working bank moved onto its neighbour in the column
source [file join [file dirname [info script]] lib.tcl]

set bank [find_inst u_xform.u_bank_s0_b1.u_ram]
set neighbour [find_inst u_xform.u_bank_s0_b0.u_ram]
set box [$neighbour getBBox]
$bank setPlacementStatus PLACED
$bank setLocation [$box xMin] [expr {[$box yMin] + [um 2.0]}]
$bank setPlacementStatus FIRM
finish
