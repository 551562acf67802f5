# Beam: an inverter pair of the engine channel's first island into a nearby net with slack
source [file join [file dirname [info script]] inverter_pair.tcl]
inverter_pair engine_0 15.0 100.0
