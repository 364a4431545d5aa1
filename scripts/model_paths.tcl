source [file join [file dirname [info script]] model_load.tcl]
source [file join [file dirname [info script]] port_paths.tcl]
