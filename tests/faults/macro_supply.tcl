# The grid's VDD vias over the capture memory taken out
source [file join [file dirname [info script]] lib.tcl]

set memory [find_inst u_capture.*u_ram]
set box [$memory getBBox]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {[$sbox isVia] && [$sbox xMin] < [$box xMax] && [$sbox xMax] > [$box xMin] \
        && [$sbox yMin] < [$box yMax] && [$sbox yMax] > [$box yMin]} {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
}
puts "removed $removed vias"
finish
