# One flop taken out of its chain, its neighbours joined around it
source [file join [file dirname [info script]] lib.tcl]

set chains [read_chains]
set chain [lindex $chains 2]
set flops [dict get $chain flops]
set dropped [lindex $flops 20]
dict set chain flops [lreplace $flops 20 20]
lset chains 2 $chain
restitch $chains
[[$block findInst $dropped] findITerm SI] disconnect
finish
