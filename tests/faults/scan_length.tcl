# Chain 0 overfilled with 60% of the flops of each of the other chains
source [file join [file dirname [info script]] lib.tcl]

set chains [read_chains]
set first [lindex $chains 0]
for {set index 1} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  set flops [dict get $chain flops]
  set moved [expr {[llength $flops] * 6 / 10}]
  dict set first flops [concat [dict get $first flops] [lrange $flops 0 [expr {$moved - 1}]]]
  dict set chain flops [lrange $flops $moved end]
  lset chains $index $chain
}
lset chains 0 $first
restitch $chains
finish
