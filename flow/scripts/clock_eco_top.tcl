source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source [file join [file dirname [info script]] floorplan_util.tcl]
source [file join [file dirname [info script]] clock_branches.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTED WIRES
proc extract_routed { } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_route.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# CLOCK POINTS
# Each place where delay cells balance a branch: the trunk's branches, every
# later gate behind a gate that also clocks registers, and each location group
# of those registers. A point inside another branch moves with it.
proc clock_points { } {
  set block [ord::get_db_block]
  set points [dict create]
  set branches [top_branches]
  dict for { head branch } $branches {
    lassign $branch kind object end_pin
    dict set points $head [list $kind $object $end_pin {}]
  }
  return $points
}

# Groups and later gates are found from the gates whose register buffers the
# tree step named clock_gated_N_0. They take the place of the branch that holds
# them, whose delay would move them all: each is balanced alone.
proc nested_points { points } {
  set block [ord::get_db_block]
  set owners [dict create]
  foreach inst [$block getInsts] {
    if { [regexp {^clock_gated_\d+_0$} [$inst getName]] } {
      set owner [gate_above [$inst findITerm A]]
      dict lappend owners [$owner getName] [$inst getName]
    }
  }
  dict for { owner heads } $owners {
    set gates [later_gates [$block findInst $owner]]
    set parent ""
    set first [lindex [branch_registers [[[lindex $gates 0] findITerm GCLK] getNet]] 0]
    dict for { head point } $points {
      if { [lindex $point 0] == "registers" && [lsearch -exact [lindex $point 1] $first] >= 0 } {
        set parent $head
      }
    }
    foreach gate $gates {
      dict set points [$gate getName] [list registers [branch_registers [[$gate findITerm GCLK] getNet]] \
        [get_pins [$gate getName]/CLK] $parent]
    }
    foreach head $heads {
      dict set points $head [list registers [branch_registers [[[$block findInst $head] findITerm X] getNet]] \
        [get_pins $head/A] $parent]
    }
    if { $parent != "" } {
      dict unset points $parent
    }
  }
  return $points
}

# The clock gate that drives a pin through the tree's buffers and delay cells.
proc gate_above { iterm } {
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    set inst [$driver getInst]
    if { [is_clock_gate $inst] } {
      return $inst
    }
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      error "no clock gate above [[$iterm getInst] getName]"
    }
    set iterm $input
  }
}

proc point_leaves { point } {
  return [branch_leaves [lrange $point 0 1]]
}

# The delay cells that stand directly ahead of a point's pin.
proc delay_chain { end_pin } {
  lassign [split [get_full_name $end_pin] /] inst_name port
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $port]
  set chain {}
  while { 1 } {
    set driver [[$iterm getNet] getFirstOutput]
    set inst [$driver getInst]
    if { ![string match clock_delay* [$inst getName]] } {
      break
    }
    lappend chain $inst
    set iterm [$inst findITerm A]
  }
  return $chain
}

proc chain_delay { chain } {
  if { [llength $chain] == 0 } {
    return 0.0
  }
  set first [get_pins [[lindex $chain end] getName]/A]
  set last [get_pins [[lindex $chain 0] getName]/X]
  return [expr {[get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]}]
}

proc value_or { values key fallback } {
  if { [dict exists $values $key] } {
    return [dict get $values $key]
  }
  return $fallback
}

# DELAY CELLS
# Each kind's delay is its mean on the extracted wires at the slow corner.
set ::delay_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
proc measure_delays { } {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match clock_delay* [$inst getName]] && [lsearch -exact $::delay_masters $master] >= 0 } {
      set delay [chain_delay [list $inst]]
      dict incr counts $master
      dict set sums $master [expr {[value_or $sums $master 0.0] + $delay}]
    }
  }
  set delays [dict create]
  foreach master $::delay_masters {
    if { ![dict exists $sums $master] } {
      error "no $master among the clock's delay cells"
    }
    dict set delays $master [expr {[dict get $sums $master] / [dict get $counts $master]}]
  }
  return $delays
}

# The cells to take out of a chain and the mix to add ahead of what is left
# whose change comes closest to the aim, with fewest edits. Cells taken out are
# counted at their own delays on the extracted wires; the cell that drives the
# point's pin stays unless the whole chain goes, so its load does not change.
# A cell is never taken out for one of its own kind: the two differ only by the
# mean that the new one is counted at, and such a swap left leaves unmoved.
proc chain_edit { chain off delays } {
  set own [lmap inst $chain { chain_delay [list $inst] }]
  set count [expr {min([llength $chain], 8)}]
  set best [list {} {} 0.0]
  set best_error [expr {abs($off)}]
  for { set subset 0 } { $subset < (1 << $count) } { incr subset } {
    set removed {}
    set taken 0.0
    for { set bit 0 } { $bit < $count } { incr bit } {
      if { $subset & (1 << $bit) } {
        lappend removed [lindex $chain $bit]
        set taken [expr {$taken + [lindex $own $bit]}]
      }
    }
    if { [llength $removed] > 0 && [lindex $removed 0] == [lindex $chain 0] && [llength $removed] < [llength $chain] } {
      continue
    }
    set needed [expr {$off + $taken}]
    if { $needed < -0.03 } {
      continue
    }
    set mix [delay_mix [expr {max(0.0, $needed)}] $delays]
    set swapped 0
    foreach inst $removed {
      if { [lsearch -exact $mix [[$inst getMaster] getName]] >= 0 } {
        set swapped 1
      }
    }
    if { $swapped } {
      continue
    }
    set added 0.0
    foreach master $mix {
      set added [expr {$added + [dict get $delays $master]}]
    }
    set error [expr {abs($added - $taken - $off) + 0.002 * ([llength $removed] + [llength $mix])}]
    if { $error < $best_error } {
      set best_error $error
      set best [list $removed $mix [expr {$added - $taken}]]
    }
  }
  return $best
}

# The mix of delay cells whose delay comes closest to the aim, with fewest cells.
proc delay_mix { aim delays } {
  lassign [lmap master $::delay_masters { dict get $delays $master }] long medium short
  set best {}
  set best_error 1e9
  for { set longs 0 } { $longs <= 8 } { incr longs } {
    for { set mediums 0 } { $mediums <= 3 } { incr mediums } {
      for { set shorts 0 } { $shorts <= 2 } { incr shorts } {
        set error [expr {abs($longs * $long + $mediums * $medium + $shorts * $short - $aim) \
          + 0.001 * ($longs + $mediums + $shorts)}]
        if { $error < $best_error } {
          set best_error $error
          set best [concat [lrepeat $longs [lindex $::delay_masters 0]] [lrepeat $mediums [lindex $::delay_masters 1]] \
            [lrepeat $shorts [lindex $::delay_masters 2]]]
        }
      }
    }
  }
  return $best
}

# ROUTING AFTER EDITS
# Only the nets of new, resized or moved cells lose their wires and are routed
# again; fillers come out before the edits and back after them.
proc placement_state { } {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

proc route_changes { before stem } {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] &&
         [dict get $before $name] == [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $::end_nets {
    dict set touched [$net getName] $net
  }
  set ::end_nets {}
  foreach net [dict values $touched] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO $stem: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_${stem}_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
  extract_routed
}

# REBALANCE ON EXTRACTED WIRES
# The tree step balanced the branches on placement estimates, which the routed
# branches miss by up to 0.2 ns. Each point off the aim by more than 25 ps gets
# its delay cells again, sized on the extracted wires. The aim is the points'
# median, or higher where a point would still be later without delay cells.
set ::end_nets {}
extract_routed
remove_fillers
for { set round 1 } { $round <= 6 } { incr round } {
  set points [nested_points [clock_points]]
  set delays [measure_delays]
  set leaves [dict create]
  set floors {}
  dict for { head point } $points {
    set chain [delay_chain [lindex $point 2]]
    dict set leaves $head [point_leaves $point]
    lappend floors [expr {[dict get $leaves $head] - [chain_delay $chain]}]
  }
  set sorted [lsort -real [dict values $leaves]]
  set aim [expr {max([lindex $sorted [expr {[llength $sorted] / 2}]], [tcl::mathfunc::max {*}$floors])}]
  puts [format "Clock points, round %d: %d, leaves from %.3f to %.3f ns, aim %.3f ns" $round [dict size $points] \
    [lindex $sorted 0] [lindex $sorted end] $aim]
  if { [lindex $sorted end] - [lindex $sorted 0] < 0.06 } {
    break
  }

  global_route -start_incremental
  set before [placement_state]
  set changed 0
  dict for { head point } $points {
    lassign $point kind object end_pin
    set off [expr {$aim - [dict get $leaves $head]}]
    if { abs($off) <= 0.025 } {
      continue
    }
    set chain [delay_chain $end_pin]
    lassign [chain_edit $chain $off $delays] removed mix change
    if { abs($change) <= 0.03 } {
      continue
    }
    if { [llength $removed] > 0 } {
      remove_buffers {*}[lmap inst $removed { $inst getName }]
    }
    lassign [split [get_full_name $end_pin] /] end_name end_port
    set end_iterm [[$block findInst $end_name] findITerm $end_port]
    set front [lindex [delay_chain $end_pin] end]
    set load [expr {$front == "" ? $end_iterm : [$front findITerm A]}]
    lassign [$load getAvgXY] found x y
    set step 0
    foreach master $mix {
      incr step
      insert_buffer -buffer_cell $master -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
        -location [list [to_um $x] [expr {[to_um $y] + 4 * $step}]] -buffer_name clock_delay -net_name clock_delay
    }
    lappend ::end_nets [$end_iterm getNet]
    incr changed
    puts [format "Clock point %s: leaves at %.3f ns, %d of %d delay cells out, %s in, %+.3f ns" $head \
      [dict get $leaves $head] [llength $removed] [llength $chain] [expr {[llength $mix] > 0 ? $mix : "none"}] $change]
  }
  puts "Clock points aimed at [format %.3f $aim] ns: $changed changed"
  if { $changed == 0 } {
    global_route -end_incremental
    break
  }
  detailed_placement
  route_changes $before clock_eco
}
set points [nested_points [clock_points]]
set sorted [lsort -real [lmap point [dict values $points] { point_leaves $point }]]
puts [format "Clock points after the rebalance: leaves from %.3f to %.3f ns" [lindex $sorted 0] [lindex $sorted end]]

# HOLD ON EXTRACTED WIRES
# The last repair, so that no clock moves after it. Delay cells scale apart
# from buffers between the corners, so the fast corner finds hold misses on
# short scan paths between branches that the tree step balanced at the slow one.
global_route -start_incremental
set before [placement_state]
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS)
detailed_placement
route_changes $before hold_eco

repair_antennas
check_antennas -report_file $::env(REPORTS_DIR)/clock_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
puts [format "Routed timing: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
