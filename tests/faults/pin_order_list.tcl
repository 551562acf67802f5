# A west pin list with a bus line cut short
source [file join [file dirname [info script]] lib.tcl]

set list [file join [copy_settings] west_pin_order.txt]
set text [read_text $list]
if {![regsub -line {^bin1_i\[0:15\]$} $text {bin1_i[0:} text]} {
  error "no line bin1_i\[0:15\] in $list"
}
write_text $list $text
finish
