# Flow settings that let the beam's signals onto M7
source [file join [file dirname [info script]] lib.tcl]

set settings [file join [copy_settings] fde_beam.tcl]
set text [read_text $settings]
if {![regsub {set signal_layers M2-M6} $text {set signal_layers M2-M7} text]} {
  error "no signal_layers setting to change"
}
write_text $settings $text
finish
