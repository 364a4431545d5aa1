source [file join [file dirname [info script]] floorplan_util.tcl]
source [file join [file dirname [info script]] clock_branches.tcl]

set block [ord::get_db_block]
estimate_parasitics -placement

# GROUP ROOTS
# The tree builder hangs up to 16 leaf buffers straight on a small group's own
# buffer, over the kit's fanout limit of eight. They are split by location
# under buffers of their own.
proc split_loads { net limit } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list [to_um $x] [to_um $y] $iterm]
    }
  }
  set count [llength $loads]
  if { $count <= $limit } {
    return 0
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $axis $loads]
  set parts [expr {int(ceil(double($count) / $limit))}]
  set size [expr {int(ceil(double($count) / $parts))}]
  for { set first 0 } { $first < $count } { incr first $size } {
    set chunk [lrange $sorted $first [expr {$first + $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $chunk { lindex $load 0 }]] / [llength $chunk]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $chunk { lindex $load 1 }]] / [llength $chunk]}]
    set pins [lmap load $chunk { set iterm [lindex $load 2]; get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location [list $x $y] \
      -buffer_name clock_split -net_name clock_split
  }
  return $parts
}

dict for { owner heads } $::gated_owners {
  foreach head $heads {
    set parts [split_loads [[[$block findInst $head] findITerm X] getNet] 8]
    if { $parts > 0 } {
      puts "Clock group $head: loads split under $parts buffers"
    }
  }
}
estimate_parasitics -placement

set branches [top_branches]

# GATES WITH LATER GATES
# The registers beside a later gate and those behind the later gates are evened
# out first: the earlier side waits, the registers at their own buffer, the
# later gates each ahead of its clock pin.
dict for { owner heads } $::gated_owners {
  set gates [later_gates [$block findInst $owner]]
  set behind {}
  foreach gate $gates {
    lappend behind {*}[branch_registers [[$gate findITerm GCLK] getNet]]
  }
  if { [llength $behind] == 0 } {
    continue
  }
  set groups [dict create]
  foreach head $heads {
    dict set groups $head [branch_registers [[[$block findInst $head] findITerm X] getNet]]
  }

  # The later gates wait only for the latest group; every other group then
  # waits for them at its own buffer.
  set added 0
  while { [set late [expr {[tcl::mathfunc::max {*}[lmap group [dict values $groups] { middle_arrival $group }]] \
      - [middle_arrival $behind]}]] > 0.05 && $added < 12 } {
    foreach gate $gates {
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell [delay_cell $late] -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [to_um $x] [expr {[to_um $y] + 4}]] -buffer_name clock_delay -net_name clock_delay
    }
    estimate_parasitics -placement
    incr added
  }
  dict for { head group } $groups {
    set steps 0
    while { [set late [expr {[middle_arrival $behind] - [middle_arrival $group]}]] > 0.05 && $steps < 12 } {
      lassign [[$block findInst $head] getLocation] x y
      insert_buffer -buffer_cell [delay_cell $late] -load_pins [get_pins $head/A] \
        -location [list [to_um $x] [expr {[to_um $y] + 4}]] -buffer_name clock_delay -net_name clock_delay
      estimate_parasitics -placement
      incr steps
    }
    puts [format "Clock gate %s, group %s: %d registers, %.3f ns after the later gates' registers, %d delay steps" \
      $owner $head [llength $group] [expr {[middle_arrival $group] - [middle_arrival $behind]}] $steps]
  }
  puts [format "Clock gate %s: %d later gates, %d delay steps at the later gates" $owner [llength $gates] $added]
}

# BALANCE
# The latest branch sets the aim; every other branch is delayed, one cell at a
# time, until its leaves are clocked with it: a partition's and a gate's ahead
# of the last buffer before their clock pins, which still drives the pin, an
# area's at the start of its tree, so that the delay cells stand apart.
set target 0.0
dict for { head branch } $branches {
  set target [expr {max($target, [branch_leaves $branch])}]
}
dict for { head branch } $branches {
  set end_pin [lindex $branch 2]
  lassign [split [get_full_name $end_pin] /] end_name end_port
  lassign [[[$block findInst $end_name] findITerm $end_port] getAvgXY] found x y
  set added 0
  while { [set late [expr {$target - [branch_leaves $branch]}]] > 0.05 && $added < 16 } {
    if { $late > 0.5 } {
      set cell sg13g2_dlygate4sd3_1
    } elseif { $late > 0.2 } {
      set cell sg13g2_dlygate4sd1_1
    } else {
      set cell sg13g2_buf_2
    }
    insert_buffer -buffer_cell $cell -load_pins $end_pin \
      -location [list [to_um $x] [expr {[to_um $y] + 4 * ($added + 1)}]] -buffer_name clock_delay -net_name clock_delay
    estimate_parasitics -placement
    incr added
  }
  puts [format "Clock branch %s: leaves at %.3f ns, %d delay cells" $head [branch_leaves $branch] $added]
}
puts [format "Clock branches held to %.3f ns" $target]
repair_clock_nets
detailed_placement
global_connect

# PORT BUDGETS ON THE BUILT TREE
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
