source [file join [file dirname [info script]] floorplan_util.tcl]

# SRAM CLOCKS
# Each SRAM clock pin goes back on its clock's root net through a buffer beside
# the pin, and the long wire from the root is buffered. The SRAMs are then
# clocked ahead of the registers, which the read into the capture flops uses
# and hold at the SRAM inputs can spare.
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
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
    -location [list [to_um $x] [to_um $y]] -buffer_name sram_clock -net_name sram_clock
}
repair_clock_nets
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
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] release_anchors.tcl]
