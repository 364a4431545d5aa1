source [file join [file dirname [info script]] global_place_done.tcl]

# PASS-THROUGH PORT BUFFERS
# The port buffers of the pass-through join the stage at their edge: outside
# its region, legalisation found the nearest free row in a strip.
set block [ord::get_db_block]
foreach pattern {raw_in_* raw_out_*} stage {u_pass_west u_pass_east} {
  set group [$block findGroup $stage]
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  set joined 0
  foreach bterm [$block getBTerms] {
    if { ![string match $pattern [$bterm getName]] } {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if { [[$inst getMaster] getType] != "CORE" || [$inst getGroup] != "NULL" } {
        continue
      }
      $group addInst $inst
      set pin [$bterm getBBox]
      set x [expr {min(max([$pin xMin], [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
      set y [expr {min(max([$pin yMin], [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
      $inst setLocation $x $y
      incr joined
    }
  }
  puts "Region $stage: $joined port buffers joined"
}

# LOST INPUT BUFFERS
# The repair inside timing-driven placement can take an input port's buffer out
# again (res_ready once, rst_cfg_n another time), which leaves the port on
# logic. Such a port gets a buffer back, at its pin, ahead of all its loads.
set next_index 0
foreach inst [$block getInsts] {
  if { [regexp {^(?:input|output)([0-9]+)$} [$inst getName] -> index] } {
    set next_index [expr {max($next_index, $index + 1)}]
  }
}
set port_buffer [[ord::get_db] findMaster sg13g2_buf_1]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if { $net == "NULL" || [$bterm getIoType] != "INPUT" || [string match clk_* $name]
       || [lsearch -exact {scan_en test_mode} $name] >= 0 } {
    continue
  }
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  if { [llength $loads] == 0 || ([llength $loads] == 1
       && [regexp {^input[0-9]+$} [[[lindex $loads 0] getInst] getName]]) } {
    continue
  }
  set buffer [odb::dbInst_create $block $port_buffer "input$next_index"]
  set output [odb::dbNet_create $block "net_input$next_index"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  set pin [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Input $name: buffer input$next_index put back ahead of [llength $loads] loads"
  incr next_index
}

# PORT BUFFERS
# Placement drew some port buffers towards their logic, up to 2.6 mm from the
# pin, which leaves that wire on the port and in the pin's load in the timing
# view. Each buffer more than 50 um from its pin goes next to it; legalisation
# follows.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![regexp {^(input|output)[0-9]+$} [$inst getName]] || [$inst getGroup] != "NULL" } {
      continue
    }
    set master [$inst getMaster]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    lassign [$inst getLocation] old_x old_y
    if { abs($old_x - $x) + abs($old_y - $y) > [ord::microns_to_dbu 50] } {
      $inst setLocation $x $y
      incr moved
    }
  }
}
puts "Port buffers: $moved moved next to their pins"

# SCAN ENABLE TREE
# The tree's groups of eight came from columns as tall as the die, so a group at
# the end of a column took loads in both strips and its net crossed a
# partition. The tree is built again with each group in one band of the die.
source [file join [file dirname [info script]] floorplan_util.tcl]
set partitions [lsort -command compare_names [insts_of_master rxbf_quad]]
set ::row_bottom [[[lindex $partitions 0] getBBox] yMin]
set ::channel_bottom [[[lindex $partitions 0] getBBox] yMax]
set ::channel_top [[[lindex $partitions 2] getBBox] yMin]
set ::row_top [[[lindex $partitions 2] getBBox] yMax]
set ::west_edge [[[lindex $partitions 0] getBBox] xMin]
set ::east_edge [[[lindex $partitions 1] getBBox] xMax]

proc band { x y } {
  if { $y < $::row_bottom } {
    return south
  } elseif { $y > $::row_top } {
    return north
  } elseif { $y > $::channel_bottom && $y < $::channel_top } {
    return channel
  }
  set row [expr {$y < $::channel_bottom ? "low" : "high"}]
  if { $x < $::west_edge } {
    return "west_$row"
  } elseif { $x > $::east_edge } {
    return "east_$row"
  }
  return "middle_$row"
}

proc place_of { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most eight, in columns and then along y, as the stitching does.
proc group_by_place { items } {
  set count [expr {int(ceil([llength $items] / 8.0))}]
  set columns [expr {max(1, int(round(sqrt($count))))}]
  set per_column [expr {int(ceil(double([llength $items]) / $columns))}]
  set by_x [lsort -integer -index 1 [lmap item $items { list $item [lindex [place_of $item] 0] }]]
  set groups {}
  for { set first 0 } { $first < [llength $by_x] } { incr first $per_column } {
    set column [lrange $by_x $first [expr {$first + $per_column - 1}]]
    set by_y [lsort -integer -index 1 [lmap entry $column { list [lindex $entry 0] [lindex [place_of [lindex $entry 0]] 1] }]]
    for { set i 0 } { $i < [llength $by_y] } { incr i 8 } {
      lappend groups [lmap entry [lrange $by_y $i [expr {$i + 7}]] { lindex $entry 0 }]
    }
  }
  return $groups
}

# A tree in bands below a root net, from the loads that it reaches directly or
# through plain buffers, which are removed; returns the number of buffers.
proc band_tree { root prefix keep } {
  set block [ord::get_db_block]
  set loads {}
  set buffers {}
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch] } {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set level 0
  set tree {}
  while { [llength $loads] > 8 } {
    set bands [dict create]
    foreach load $loads {
      dict lappend bands [band {*}[place_of $load]] $load
    }
    if { [dict size $bands] == 1 || [llength $loads] <= 8 * [dict size $bands] } {
      set bands [dict create all $loads]
    }
    set next {}
    set number 0
    dict for { name members } $bands {
      foreach group [group_by_place $members] {
        set xs [lmap load $group { lindex [place_of $load] 0 }]
        set ys [lmap load $group { lindex [place_of $load] 1 }]
        set buffer_name "${prefix}_${level}_${number}"
        set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
        set net [odb::dbNet_create $block "${buffer_name}.out"]
        foreach load $group {
          $load connect $net
        }
        [$buffer findITerm X] connect $net
        $buffer setLocation [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
          [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
        $buffer setPlacementStatus PLACED
        lappend tree $buffer_name
        lappend next [$buffer findITerm A]
        incr number
      }
    }
    set loads $next
    incr level
  }
  foreach load $loads {
    $load connect $root
  }
  if { $keep } {
    foreach name $tree {
      set_dont_touch $name
    }
  }
  return [llength $tree]
}

# The port's own buffer stays, and the tree starts behind it.
set enable_net [[$block findBTerm scan_en] getNet]
set port_loads [lmap iterm [$enable_net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
if { [llength $port_loads] == 1 && [string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]] } {
  set enable_net [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}
foreach inst [$block getInsts] {
  if { [string match scan_en_tree_* [$inst getName]] } {
    $inst setDoNotTouch 0
  }
}
puts "Scan enable: [band_tree $enable_net scan_en_tree 1] buffers, each group in one band"

# RESET TREES
# Repair had strung the core reset to the far pass-through stage through some
# seventy buffers, 7.8 ns of them, and missed recovery there. Each reset that
# reaches more than 64 clear or set pins gets a tree in bands as well.
proc reset_loads { net } {
  set count 0
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm X] getNet]
      } elseif { [lsearch -exact {RESET_B SET_B} [[$iterm getMTerm] getName]] >= 0 } {
        incr count
      }
    }
  }
  return $count
}

set roots {}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver != "" && ![string match sg13g2_buf_* [[$driver getMaster] getName]] && [reset_loads $net] > 64 } {
    lappend roots $net
  }
}
foreach net $roots {
  regsub -all {[^A-Za-z0-9]+} [$net getName] _ stem
  puts "Reset [$net getName]: [band_tree $net reset_tree_$stem 0] buffers"
}
global_connect
