# A chain list with a line cut short
source [file join [file dirname [info script]] lib.tcl]

set file [open $::env(CHAINS)]
set lines [split [read -nonewline $file] \n]
close $file
set file [open [file join $fault_dir scan_chains.txt] w]
puts $file [join [lreplace $lines 3 3 {chain scan_in[9]}] \n]
close $file
finish
