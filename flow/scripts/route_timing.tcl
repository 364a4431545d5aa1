source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The flow extracts one set of parasitics, and both corners read it.
set spef $::env(RESULTS_DIR)/[file rootname $::env(CHECK_ODB)].spef
if { [file exists $spef] } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# SUMMARY BY CORNER AND CLOCK
set stage [file rootname [file tail $::env(CHECK_ODB)]]
set entries {}
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
      set paths [find_timing_paths -path_delay $delay -path_group $clock -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1]
      set worst 1e30
      set total 0.0
      set failing 0
      foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if { $slack < 0 } {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      set check [expr {$delay == "max" ? "setup" : "hold"}]
      lappend entries [format {{"corner": "%s", "check": "%s", "clock": "%s", "wns_ns": %.3f, "tns_ns": %.3f, "failing_endpoints": %d}} \
        $corner $check $clock $worst $total $failing]
      puts [format "Timing %s %-5s %-5s %-9s WNS %8.3f ns  TNS %9.3f ns  failing %d" $stage $corner $check $clock $worst $total $failing]
    }
  }
}
set stream [open $::env(REPORTS_DIR)/timing_$stage.json w]
puts $stream "\[\n  [join $entries ",\n  "]\n\]"
close $stream

# WORST PATHS AND LIMITS
set report_file $::env(REPORTS_DIR)/timing_$stage.rpt
set stream [open $report_file w]
close $stream
foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    report_checks -path_delay $delay -corner $corner -group_path_count 2 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $report_file
    report_checks -path_delay $delay -corner $corner -group_path_count 30 -endpoint_path_count 1 \
      -format end >> $report_file
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_clock_skew >> $report_file
