source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA TO PLACE
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin_master $master]
  if { $twin != "" } {
    set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
  }
}

# CORE AT THE STARTING UTILIZATION
# A released outline is kept as it stands; the integration has placed it.
set utilization $::env(OUTLINE_UTILIZATION)
set aspect $::env(OUTLINE_ASPECT)
if { [env_var_exists_and_non_empty OUTLINE_CORE] } {
  lassign $::env(OUTLINE_CORE) core_width core_height
} else {
  set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
  set site_width 0.48
  set row_height 3.78
  set core_width [expr {$site_width * round(sqrt($core_area / $aspect) / $site_width)}]
  set core_height [expr {$row_height * round($core_area / $core_width / $row_height)}]
}

# Margins of whole rows and sites keep the die on the tracks of both directions,
# so that the mirrored copies at the top land their pins on tracks too.
set margin_y $::env(OUTLINE_MARGIN)
set margin_x [expr {0.48 * round($margin_y / 0.48)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set report [open $::env(REPORTS_DIR)/outline.json w]
puts $report [format {{"cell_area_um2": %.1f, "scan_area_um2": %.1f, "macro_area_um2": %.1f,
 "utilization": %.3f, "aspect": %.3f, "core_um": [%.2f, %.2f], "die_um": [%.2f, %.2f],
 "start_utilization": %.4f}} \
  $cell_area $scan_area $macro_area $utilization $aspect $core_width $core_height \
  $die_width $die_height [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
close $report
puts "Outline: cells [format %.0f $cell_area] um2, scan [format %.0f $scan_area] um2,\
 macros [format %.0f $macro_area] um2, die $::env(DIE_AREA), core $::env(CORE_AREA)"
