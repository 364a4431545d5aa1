source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) 2_floorplan.sdc

# Ideal clocks after placement, judged at the slow corner with the SDC's derates
# and uncertainty.
estimate_parasitics -placement
set corner slow
set stage [file rootname [file tail $::env(CHECK_ODB)]]
set report_file $::env(REPORTS_DIR)/timing_$stage.rpt
set summary_file $::env(REPORTS_DIR)/timing_$stage.json

# SUMMARY BY CLOCK
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] && ![$master isFiller] } {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
}

set entries {}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
foreach clock [lsort $clocks] {
  set paths [find_timing_paths -path_delay max -path_group $clock -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1]
  set wns 1e30
  set tns 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    set wns [expr {min($wns, $slack)}]
    if { $slack < 0 } {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  lappend entries [format {"%s": {"wns_ns": %.3f, "tns_ns": %.3f, "failing_endpoints": %d}} \
    $clock $wns $tns $failing]
  puts [format "Placement timing $stage %-9s WNS %8.3f ns  TNS %10.3f ns  failing %d" $clock $wns $tns $failing]
}

set stream [open $summary_file w]
puts $stream [format "\{\"corner\": \"%s\", \"cell_area_um2\": %.1f, \"macro_area_um2\": %.1f, \"core_area_um2\": %.1f,\n \"utilization\": %.4f,\n \"clocks\": \{%s\}\}" \
  $corner $cell_area $macro_area $core_area [expr {($cell_area + $macro_area) / $core_area}] [join $entries ",\n  "]]
close $stream

# WORST PATHS
set stream [open $report_file w]
close $stream
foreach clock [lsort $clocks] {
  report_checks -path_delay max -corner $corner -path_group $clock -group_path_count 3 \
    -endpoint_path_count 1 -fields {fanout cap slew input_pins} -digits 3 >> $report_file
  report_checks -path_delay max -corner $corner -path_group $clock -group_path_count 40 \
    -endpoint_path_count 1 -format end >> $report_file
}
report_checks -path_delay max -corner $corner -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $report_file
