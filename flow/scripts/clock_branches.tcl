# PARTITION LEAVES
# A partition's leaves are clocked at its pin's arrival plus the insertion
# inside it, which its slow timing view gives as min_clock_tree_path and
# max_clock_tree_path.
proc view_insertion { lib_file pin_name slew kind } {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  set start [string first "pin(\"$pin_name\")" $text]
  set entry [string first "${kind}_clock_tree_path" $text $start]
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

set ::view [lsearch -inline $::env(ADDITIONAL_SLOW_LIBS) *rxbf_quad_slow.lib]
proc partition_leaves { inst view } {
  set pin [get_pins [$inst getName]/clk_core]
  set arrival [expr {[get_property $pin arrival_max_rise]}]
  set slew [expr {[get_property $pin slew_max_rise]}]
  set earliest [view_insertion $view clk_core $slew min]
  set latest [view_insertion $view clk_core $slew max]
  return [expr {$arrival + ($earliest + $latest) / 2}]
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

# A branch is placed by the middle of its leaves' spread, so that branches of
# wide and narrow spread reach equally far either way.
proc middle_arrival { pins } {
  set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [expr {([tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$arrivals]) / 2}]
}

proc branch_leaves { branch } {
  lassign $branch kind object
  if { $kind == "partition" } {
    return [partition_leaves $object $::view]
  }
  return [middle_arrival $object]
}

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


# BRANCHES
# Every branch from the trunk's end: to a partition, to the registers of an
# area, or to a clock gate, with the pin ahead of which its delay cells stand.
proc top_branches { } {
  set block [ord::get_db_block]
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
  return $branches
}
