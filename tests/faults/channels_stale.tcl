# Top settings that size a channel from the adaptation partition's north edge to beam 0, which
# that edge does not face
source [file join [file dirname [info script]] lib.tcl]

set settings [file join [copy_settings] fde_top.tcl]
write_text $settings "[read_text $settings]
lappend sized_channels {u_adapt north 20.0 u_beam0}
"
finish
