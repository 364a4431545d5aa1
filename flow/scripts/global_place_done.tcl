source [file join [file dirname [info script]] release_anchors.tcl]

# Port buffers, repair buffers and the scan enable tree came after the grid.
global_connect
source [file join [file dirname [info script]] tie_share.tcl]
