# Beam settings whose outline is sized for 53% utilization
source [file join [file dirname [info script]] lib.tcl]

set settings [file join [copy_settings] fde_beam.tcl]
set text [read_text $settings]
if {![regsub -line {^set sizing_utilization .*$} $text {set sizing_utilization 0.53} text]} {
  error "no sizing_utilization setting to change"
}
write_text $settings $text
finish
