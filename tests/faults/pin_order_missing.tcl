# A west pin list without the loop-back's select bus
source [file join [file dirname [info script]] lib.tcl]

set list [file join [copy_settings] west_pin_order.txt]
set text [read_text $list]
if {![regsub -line {^lpbk_sel\[0:1\]\n} $text {} text]} {
  error "no line lpbk_sel\[0:1\] in $list"
}
write_text $list $text
finish
