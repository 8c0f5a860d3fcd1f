source [file join [file dirname [info script]] settings.tcl]

# signals allowed onto the supply layer
set routing_layers Metal2-TopMetal1
