# Chain 0 overfilled with 130 flops from each of the other chains
source [file join [file dirname [info script]] lib.tcl]

set chains [read_chains]
set first [lindex $chains 0]
for {set index 1} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set flops [dict get $chain flops]
  dict set first flops [concat [dict get $first flops] [lrange $flops 0 129]]
  dict set chain flops [lrange $flops 130 end]
  lset chains $index $chain
}
lset chains 0 $first
restitch $chains
finish
