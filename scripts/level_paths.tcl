source [file join [file dirname [info script]] level_load.tcl]
report_parasitic_annotation
source [file join [file dirname [info script]] port_paths.tcl]
