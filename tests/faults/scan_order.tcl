# One chain started at its middle: its first half moved behind its second, so that both of
# its ends lie at the far end of its strip
source [file join [file dirname [info script]] lib.tcl]

set chains [read_chains]
set chain [lindex $chains 0]
set flops [dict get $chain flops]
set half [expr {[llength $flops] / 2}]
dict set chain flops [concat [lrange $flops $half end] [lrange $flops 0 [expr {$half - 1}]]]
lset chains 0 $chain
puts "rotated [dict get $chain scan_in] by $half flops"
restitch $chains
finish
