source [file join [file dirname [info script]] flat_load.tcl]

report_parasitic_annotation

set stream [open $::env(TIMING_SUMMARY) w]
puts $stream "check\twns\ttns"
foreach { check delay } { setup max hold min } {
  puts $stream [join [list $check [worst_slack -$delay] [total_negative_slack -$delay]] "\t"]
}
close $stream

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
puts "TIMING done"
