source [file join [file dirname [info script]] floorplan_util.tcl]

# SRAM CLOCKS
# Each SRAM clock pin goes back on its clock's root net through a buffer beside
# the pin. Delay cells then go in ahead of that buffer until the SRAM is clocked
# a set lead before the mean of the partition's flops. The block's skew counts
# SRAMs and flops alike (0.20 ns inside a partition), so the lead stays small;
# it gives the reads into the capture flops more time, and the SRAM inputs the
# hold that they would otherwise take from delay cells on every data pin.
# Their setup, from the address on, has several nanoseconds to spare.
set_propagated_clock [all_clocks]
set sram_buffers {}
foreach { iterm net } $::sram_clocks {
  $iterm connect $net
  set inst [$iterm getInst]
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  if { $y - [$box yMin] < [$box yMax] - $y } {
    set y [expr {[$box yMin] - [to_dbu 4]}]
  } else {
    set y [expr {[$box yMax] + [to_dbu 4]}]
  }
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
    -location [list [to_um $x] [to_um $y]] -buffer_name sram_clock -net_name sram_clock_net
  lappend sram_buffers $pin [list [to_um $x] [to_um $y]]
}
# The SRAMs are balanced once the tree's long nets are buffered and the
# buffers legal: before that the tree's arrivals read some 0.5 ns late.
repair_clock_nets
detailed_placement
estimate_parasitics -placement

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set flop_clocks {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if { ![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]] } {
    lappend flop_clocks $pin
  }
}
set target [expr {[mean_arrival $flop_clocks] - $::env(SRAM_CLOCK_LEAD)}]
foreach { pin location } $sram_buffers {
  set added 0
  while { [set late [expr {$target - [get_property $pin arrival_max_rise]}]] > 0.05 && $added < 8 } {
    if { $late > 0.5 } {
      set cell sg13g2_dlygate4sd3_1
    } elseif { $late > 0.2 } {
      set cell sg13g2_dlygate4sd1_1
    } else {
      set cell sg13g2_buf_2
    }
    # The buffer beside the pin keeps driving it; each delay cell goes ahead of
    # the one before.
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set head [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    for { set i 0 } { $i < $added } { incr i } {
      set driver [get_pins -of_objects [get_nets -of_objects $head] -filter "direction == output"]
      set head [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    }
    lassign $location x y
    insert_buffer -buffer_cell $cell -load_pins $head \
      -location [list $x [expr {$y + 4 * ($added + 1)}]] -buffer_name sram_clock_delay -net_name sram_clock_delay_net
    estimate_parasitics -placement
    incr added
  }
  puts [format "SRAM clock %s: %.3f ns against a target of %.3f ns, %d delay cells" [get_full_name $pin] \
    [get_property $pin arrival_max_rise] $target $added]
}
detailed_placement
global_connect

# PORT BUDGETS ON THE BUILT TREE
# The SDC is read again so that the port delays count from the registers' mean
# clock arrival; reading it ends the propagated clocks, which are set again.
set ::clock_tree_built 1
source $::env(DESIGN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP AND HOLD
set ::env(HOLD_SLACK_MARGIN) $::env(TREE_HOLD_SLACK_MARGIN)
repair_timing_helper {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] release_anchors.tcl]
