# A synchronizer's first stage moved to the end of its chain
source [file join [file dirname [info script]] lib.tcl]

set chains [read_chains]
set moved ""
for {set index 0} {$index < [llength $chains] && $moved eq ""} {incr index} {
  set chain [lindex $chains $index]
  set flops [dict get $chain flops]
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set name [string map {\\ {}} [lindex $flops $position]]
    if {[string match {*sync.stage\[0\]*} $name]} {
      set moved [lindex $flops $position]
      dict set chain flops [concat [lreplace $flops $position $position] [list $moved]]
      lset chains $index $chain
      break
    }
  }
}
if {$moved eq ""} {
  error "no synchronizer first stage on a chain"
}
puts "moved $moved"
restitch $chains
finish
