source [file join [file dirname [info script]] floorplan_util.tcl]

# Anchors go in after the rows are cut round the SRAMs, since a row that holds a
# placed cell is not cut.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [to_um [$core xMin]]
set core_y0 [to_um [$core yMin]]
set core_x1 [to_um [$core xMax]]
set core_y1 [to_um [$core yMax]]
set middle [expr {($core_y0 + $core_y1) / 2}]
set srams [lsort -command compare_names [insts_of_master RM_IHPSG13_1P_512x64_c2_bm_bist]]
set keepout_pins [lindex $::env(SRAM_KEEPOUT) 0]

# READ CAPTURE
# Flops that take an SRAM output straight into D stand in two rows along the pin
# edge, each under its own pin, so that the 6.4 ns read has no wire to cross.
set captured 0
foreach inst $srams {
  set box [$inst getBBox]
  if { [$inst getOrient] == "MX" } {
    set row_y [snap_up [expr {[to_um [$box yMax]] + $keepout_pins}] 3.78 $core_y0]
    set row_step 3.78
  } else {
    set row_y [snap_down [expr {[to_um [$box yMin]] - $keepout_pins - 3.78}] 3.78 $core_y0]
    set row_step -3.78
  }
  set bit 0
  foreach iterm [lsort -command compare_iterms [sram_outputs $inst]] {
    set flop [capture_flop $iterm]
    if { $flop != "" } {
      set pin_x [to_um [lindex [$iterm getAvgXY] 1]]
      set width [to_um [[$flop getMaster] getWidth]]
      anchor $flop [snap_down [expr {$pin_x - $width / 2}] 0.48 $core_x0] \
        [expr {$row_y + ($bit % 2) * $row_step}]
      incr captured
    }
    incr bit
  }
}
puts "Read capture: $captured flops anchored at the SRAM pins"

# REGIONAL CLOCK GATES
# The partition's clock gates stand in a column next to the core clock pin.
set clock_net [[$block findBTerm clk_core] getNet]
set gate_y [snap_down [expr {$middle - 3.78}] 3.78 $core_y0]
foreach gate [clock_gates_on $clock_net] {
  set width [to_um [[$gate getMaster] getWidth]]
  anchor $gate [snap_down [expr {$core_x1 - 20 - $width}] 0.48 $core_x0] $gate_y
  set gate_y [expr {$gate_y + 3.78}]
}
