# The die made 2% higher, which takes the width over height below 0.6212
source [file join [file dirname [info script]] lib.tcl]

set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + round([$die dy] * 1.02)}]]
finish
