source [file join [file dirname [info script]] floorplan_util.tcl]

set block [ord::get_db_block]
estimate_parasitics -placement

# PARTITION LEAVES
# A partition's leaves are clocked at its pin's arrival plus the insertion
# inside it, which its slow timing view gives as max_clock_tree_path.
proc view_insertion { lib_file pin_name slew } {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin_name\")" $text]
  set entry [string first "max_clock_tree_path" $text $start]
  set rise [string first "cell_rise(" $text $entry]
  set template [string range $text [expr {$rise + 10}] [expr {[string first ")" $text $rise] - 1}]]
  set values [string first "values(\"" $text $rise]
  set values [string range $text [expr {$values + 8}] [expr {[string first "\"" $text [expr {$values + 8}]] - 1}]]
  set table [string first "lu_table_template($template)" $text]
  set index [string first "index_1(\"" $text $table]
  set index [string range $text [expr {$index + 9}] [expr {[string first "\"" $text [expr {$index + 9}]] - 1}]]
  set slews [split $index ,]
  set delays [split $values ,]
  for { set i 1 } { $i < [llength $slews] } { incr i } {
    if { $slew <= [lindex $slews $i] || $i == [llength $slews] - 1 } {
      set s0 [lindex $slews [expr {$i - 1}]]
      set s1 [lindex $slews $i]
      set d0 [lindex $delays [expr {$i - 1}]]
      set d1 [lindex $delays $i]
      return [expr {$d0 + ($d1 - $d0) * ($slew - $s0) / ($s1 - $s0)}]
    }
  }
}

set view [lsearch -inline $::env(ADDITIONAL_SLOW_LIBS) *rxbf_quad_slow.lib]
proc partition_leaves { inst view } {
  set pin [get_pins [$inst getName]/clk_core]
  set arrival [expr {[get_property $pin arrival_max_rise]}]
  set slew [expr {[get_property $pin slew_max_rise]}]
  return [expr {$arrival + [view_insertion $view clk_core $slew]}]
}

# TOP LEAVES
# Registers and SRAMs reached from a branch, through the tree's buffers and the
# clock gates, but for those behind a gate's own register buffer, which form a
# branch of their own.
proc branch_registers { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [string match clock_gated_* [$inst getName]] } {
        continue
      } elseif { [is_clock_gate $inst] } {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif { [$master isSequential] || [$master isBlock] } {
        lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif { [string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]] } {
        lappend nets [[$inst findITerm X] getNet]
      } elseif { [string match sg13g2_inv_* [$master getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc mean_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# BRANCHES
# Every branch from the trunk's end: to a partition, to the registers of an
# area, to a clock gate, or to the registers beside a later gate.
set branches [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^clock_branch_(\w+)_0$} $name -> partition] } {
    dict set branches $name [list partition [$block findInst $partition] [get_pins clock_branch_${partition}_1/A]]
  } elseif { [regexp {^clock_tap_\w+_0$} $name] } {
    dict set branches $name [list registers [branch_registers [[$inst findITerm X] getNet]] [get_pins $name/A]]
  } elseif { [regexp {^clock_gate_\d+_0$} $name] } {
    set chain $inst
    while { ![is_clock_gate [set load [[lindex [[[$chain findITerm X] getNet] getITerms] end] getInst]]] } {
      foreach iterm [[[$chain findITerm X] getNet] getITerms] {
        if { [$iterm isInputSignal] } {
          set chain [$iterm getInst]
        }
      }
    }
    dict set branches $name [list registers [branch_registers [[$inst findITerm X] getNet]] [get_pins [$chain getName]/A]]
  }
}

proc branch_leaves { branch } {
  lassign $branch kind object
  if { $kind == "partition" } {
    return [partition_leaves $object $::view]
  }
  return [mean_arrival $object]
}
set ::view $view

# GATES WITH LATER GATES
# The registers beside a later gate and those behind the later gates are evened
# out first: the earlier side waits, the registers at their own buffer, the
# later gates each ahead of its clock pin.
proc later_gates { gate } {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [is_clock_gate $inst] } {
        lappend found $inst
      } elseif { [string match clock_gated_* [$inst getName]] } {
        continue
      } elseif { [string match sg13g2_buf_* $master] } {
        lappend nets [[$inst findITerm X] getNet]
      } elseif { [string match sg13g2_inv_* $master] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc delay_cell { late } {
  if { $late > 0.5 } {
    return sg13g2_dlygate4sd3_1
  } elseif { $late > 0.2 } {
    return sg13g2_dlygate4sd1_1
  }
  return sg13g2_buf_2
}

dict for { head owner } $::gated_owners {
  set beside [branch_registers [[[$block findInst $head] findITerm X] getNet]]
  set gates [later_gates [$block findInst $owner]]
  set behind {}
  foreach gate $gates {
    lappend behind {*}[branch_registers [[$gate findITerm GCLK] getNet]]
  }
  if { [llength $behind] == 0 } {
    continue
  }
  set added 0
  while { abs([set late [expr {[mean_arrival $behind] - [mean_arrival $beside]}]]) > 0.05 && $added < 12 } {
    if { $late > 0 } {
      lassign [[$block findInst $head] getLocation] x y
      insert_buffer -buffer_cell [delay_cell $late] -load_pins [get_pins $head/A] \
        -location [list [to_um $x] [expr {[to_um $y] + 4}]] -buffer_name clock_delay -net_name clock_delay
    } else {
      foreach gate $gates {
        lassign [$gate getLocation] x y
        insert_buffer -buffer_cell [delay_cell [expr {-$late}]] -load_pins [get_pins [$gate getName]/CLK] \
          -location [list [to_um $x] [expr {[to_um $y] + 4}]] -buffer_name clock_delay -net_name clock_delay
      }
    }
    estimate_parasitics -placement
    incr added
  }
  puts [format "Clock gate %s: %d registers beside %d later gates, %.3f ns apart, %d delay steps" $owner \
    [llength $beside] [llength $gates] [expr {[mean_arrival $behind] - [mean_arrival $beside]}] $added]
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
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname [info script]] release_anchors.tcl]
