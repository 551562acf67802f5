# No chain list beside the database
source [file join [file dirname [info script]] lib.tcl]

write_db $::env(OUT)
