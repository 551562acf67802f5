# Beam settings that plan a second island beside each of the first, so that the islands' area
# on the floorplan leaves no room in the outline
source [file join [file dirname [info script]] lib.tcl]

set settings [file join [copy_settings] fde_beam.tcl]
write_text $settings "[read_text $settings]
foreach island \[dict keys \$spare_islands\] {
  dict set spare_islands \${island}_second \[dict get \$spare_islands \$island\]
}
"
finish
