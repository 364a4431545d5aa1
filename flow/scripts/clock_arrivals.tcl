source [file join [file dirname [info script]] .. .. scripts level_load.tcl]

with_output_to_variable annotation { report_parasitic_annotation }
if { [regexp -all {Found 0 (partially )?unannotated drivers} $annotation] != 2 } {
  error "nets without parasitics:\n$annotation"
}

# The committed SDC counts each port budget from the clock pin of the register
# nearest the mean arrival, early for min and late for max.
set stream [open $::env(VIEW_ARRIVALS) w]
puts $stream "clock\treference_pin\tearly_ns\tlate_ns"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pin [lindex [at_mean_arrival $name] 3]
  if { $pin == "" } {
    error "$name has no reference register"
  }
  puts $stream [join [list $name [get_full_name $pin] [get_property $pin arrival_min_rise] \
    [get_property $pin arrival_max_rise]] "\t"]
}
close $stream
