# Flow settings that let the beam's signals onto M7
source [file join [file dirname [info script]] lib.tcl]

set flow [file join $fault_dir flow]
file delete -force $flow
file copy flow $flow
set settings [file join $flow fde_beam.tcl]
set file [open $settings]
set text [read $file]
close $file
if {![regsub {set signal_layers M2-M6} $text {set signal_layers M2-M7} text]} {
  error "no signal_layers setting to change"
}
set file [open $settings w]
puts -nonewline $file $text
close $file
finish
