source [file join [file dirname [info script]] floorplan_util.tcl]

set block [ord::get_db_block]

# FIRST PLACEMENT
# All pins are fixed by the floorplan, so the flow skips its placement without
# pins. Chains are stitched by location, which needs a placement first.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > [llength [$block getInsts]] / 2 } {
  global_placement -skip_io -density $::env(PLACE_DENSITY)
}

# CLOCK OF EACH FLOP
# A clock pin is followed back through buffers, inverters and clock gates to a port.
proc one_input { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  if { [llength $inputs] == 1 } {
    return [lindex $inputs 0]
  }
  return ""
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc clock_source { net } {
  set inverted 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [expr {$inverted ? "[$bterm getName]:fall" : [$bterm getName]}]
      }
    }
    set driver [driver_of $net]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [is_clock_gate $inst] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set input [one_input $inst]
      if { $input == "" || [$input getNet] == "NULL" } {
        return ""
      }
      if { [string match *inv* [[$inst getMaster] getName]] } {
        set inverted [expr {!$inverted}]
      }
      set net [$input getNet]
    }
  }
  return ""
}

# SYNCHRONIZER FIRST STAGES
# A flop whose D comes straight from a flop of another clock, or from a tie cell
# (the first stage of a reset synchronizer), must not end a chain.
proc first_stage { flop clock_of } {
  set net [[$flop findITerm D] getNet]
  if { $net == "NULL" } {
    return 0
  }
  set driver [driver_of $net]
  if { $driver == "" } {
    return 0
  }
  set source [$driver getInst]
  if { [string match *tie* [[$source getMaster] getName]] } {
    return 1
  }
  if { [dict exists $clock_of [$source getName]] } {
    return [expr {[dict get $clock_of [$source getName]] != [dict get $clock_of [$flop getName]]}]
  }
  return 0
}

set clock_of [dict create]
set flops_of [dict create]
set unclocked {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] == "NULL" } {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if { $clock == "" } {
    lappend unclocked [$inst getName]
    continue
  }
  dict set clock_of [$inst getName] $clock
  dict lappend flops_of $clock $inst
}
if { [llength $unclocked] > 0 } {
  error "scan flops without a clock port: [lrange $unclocked 0 9]"
}

# CHAINS BY LOCATION
# A clock's flops are cut into as many slices from west to east as it has chains.
# Each slice is walked in bands from south to north, turning at each band's end.
proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc compare_x { a b } {
  return [expr {[lindex [center $a] 0] - [lindex [center $b] 0]}]
}

proc band_order { flops } {
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [center $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]
  set band [expr {max(2.0 * sqrt(double($width) * $height / [llength $flops]), [to_dbu 20])}]
  set y0 [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach flop $flops x $xs y $ys {
    set row [expr {int(($y - $y0) / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set chain_clocks $::env(SCAN_CHAINS)
set chains [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set indices [lsearch -all -exact $chain_clocks $clock]
  if { ![dict exists $flops_of $clock] } {
    error "no scan flops on $clock for chains $indices"
  }
  set flops [lsort -command compare_x [dict get $flops_of $clock]]
  set count [llength $indices]
  set total [llength $flops]
  set position 0
  foreach index $indices {
    set first [expr {$position * $total / $count}]
    set last [expr {($position + 1) * $total / $count - 1}]
    dict set chains $index [band_order [lrange $flops $first $last]]
    incr position
  }
}
foreach clock [dict keys $flops_of] {
  if { [lsearch -exact $chain_clocks $clock] < 0 } {
    error "[llength [dict get $flops_of $clock]] scan flops on $clock, which has no chain"
  }
}

# A chain that would end on a synchronizer's first stage ends on its last other flop.
dict for { index flops } $chains {
  for { set i [expr {[llength $flops] - 1}] } { $i >= 0 } { incr i -1 } {
    if { ![first_stage [lindex $flops $i] $clock_of] } {
      break
    }
  }
  if { $i < 0 } {
    error "chain $index holds only synchronizer first stages"
  }
  set tail [lindex $flops $i]
  dict set chains $index [concat [lreplace $flops $i $i] [list $tail]]
}

# STITCHING
proc net_of_output { iterm name } {
  if { [$iterm getNet] == "NULL" } {
    $iterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$iterm getNet]
}

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm == "NULL" } {
    error "no port $name"
  }
  if { [$bterm getNet] == "NULL" } {
    $bterm connect [odb::dbNet_create [ord::get_db_block] $name]
  }
  return [$bterm getNet]
}

# The RTL drives the scan outputs with ties until the chains exist: the last flop
# of a chain takes the port over, and ties left with no load are removed.
proc drive_port { name net } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if { $old != "NULL" } {
    foreach iterm [$old getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$inst getITerms] {
          if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
            set used 1
          }
        }
        if { !$used } {
          odb::dbInst_destroy $inst
        }
      }
    }
    $bterm disconnect
    if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

set report [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $report "\{\"design\": \"$::env(DESIGN_NAME)\", \"chains\": \["
foreach index [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $index]
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    if { [$scan_data getNet] != "NULL" } {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [net_of_output [$flop findITerm Q] "[$flop getName].scan_q"]
  }
  drive_port "scan_out\[$index\]" $previous
  set clock [lindex $chain_clocks $index]
  set names {}
  # Names go out as the netlist spells them, without the database's escapes.
  foreach flop $flops {
    lappend names "\"[string map {\\ {} \" \\\"} [$flop getName]]\""
  }
  set separator [expr {$index == [lindex [lsort -integer [dict keys $chains]] end] ? "" : ","}]
  puts $report "  \{\"index\": $index, \"clock\": \"$clock\", \"scan_in\": \"scan_in\[$index\]\",\
\"scan_out\": \"scan_out\[$index\]\", \"length\": [llength $flops],\n   \"flops\": \[[join $names {, }]\]\}$separator"
  puts "Scan chain $index on $clock: [llength $flops] flops"
}
puts $report "\]\}"
close $report

# SCAN ENABLE TREE
# Scan enable reaches every scan flop: buffers in groups of eight loads, level by
# level, near the loads they drive. They are kept from the placer's buffer removal.
proc iterm_center { iterm } {
  return [center [$iterm getInst]]
}

proc group_loads { loads fanout } {
  set groups {}
  set count [expr {int(ceil(double([llength $loads]) / $fanout))}]
  set columns [expr {max(1, int(round(sqrt($count))))}]
  set per_column [expr {int(ceil(double([llength $loads]) / $columns))}]
  set by_x [lsort -integer -index 1 [lmap load $loads { list $load [lindex [iterm_center $load] 0] }]]
  for { set first 0 } { $first < [llength $by_x] } { incr first $per_column } {
    set column [lrange $by_x $first [expr {$first + $per_column - 1}]]
    set by_y [lsort -integer -index 1 [lmap item $column {
      list [lindex $item 0] [lindex [iterm_center [lindex $item 0]] 1] }]]
    for { set i 0 } { $i < [llength $by_y] } { incr i $fanout } {
      lappend groups [lmap item [lrange $by_y $i [expr {$i + $fanout - 1}]] { lindex $item 0 }]
    }
  }
  return $groups
}

set enable_net [port_net scan_en]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set loads [lmap iterm [$enable_net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
set level 0
set tree {}
while { [llength $loads] > 8 } {
  set next {}
  set number 0
  foreach group [group_loads $loads 8] {
    set xs [lmap load $group { lindex [iterm_center $load] 0 }]
    set ys [lmap load $group { lindex [iterm_center $load] 1 }]
    set name "scan_en_tree_${level}_${number}"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}.out"]
    foreach load $group {
      $load disconnect
      $load connect $net
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $enable_net
    $buffer setLocation [expr {round([tcl::mathfunc::max {*}$xs] / 2 + [tcl::mathfunc::min {*}$xs] / 2)}] \
      [expr {round([tcl::mathfunc::max {*}$ys] / 2 + [tcl::mathfunc::min {*}$ys] / 2)}]
    $buffer setPlacementStatus PLACED
    lappend tree $name
    lappend next [$buffer findITerm A]
    incr number
  }
  set loads $next
  incr level
}
foreach name $tree {
  set_dont_touch $name
}
puts "Scan enable: [llength $tree] buffers on $level levels"
