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

# SYNCHRONIZER STAGES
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

# Nor may the stage that a first stage drives, which in a three-flop
# synchronizer feeds the last stage, since the chain's scan_out would then load
# it beside that stage. A two-flop synchronizer's last stage stays off too.
proc second_stage { flop clock_of } {
  set net [[$flop findITerm D] getNet]
  if { $net == "NULL" } {
    return 0
  }
  set driver [driver_of $net]
  if { $driver == "" } {
    return 0
  }
  set source [$driver getInst]
  return [expr {[dict exists $clock_of [$source getName]] && [first_stage $source $clock_of]}]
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

# PARTITION PINS
# SCAN_TAILS names, for each chain, the partition input that its first top flops
# lead to, and SCAN_HEADS the partition output that its last top flops start from;
# "-" keeps that end on the chain's port. What lies between is joined in the RTL.
set chain_clocks $::env(SCAN_CHAINS)

proc chain_pins { variable } {
  set count [llength $::env(SCAN_CHAINS)]
  if { ![info exists ::env($variable)] } {
    return [lrepeat $count -]
  }
  set pins $::env($variable)
  if { [llength $pins] != $count } {
    error "$variable names [llength $pins] pins for $count chains"
  }
  set iterms {}
  foreach pin $pins {
    if { $pin == "-" } {
      lappend iterms -
      continue
    }
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if { $slash < 1 || $inst == "NULL" } {
      error "$variable: no instance for $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if { $iterm == "NULL" } {
      error "$variable: no pin $pin"
    }
    lappend iterms $iterm
  }
  return $iterms
}

set tails [chain_pins SCAN_TAILS]
set heads [chain_pins SCAN_HEADS]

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
    set slice [lrange $flops $first $last]
    # A chain with partitions at both ends of its top flops walks the west half of
    # its slice from north to south, to the partitions, and the east half back
    # north, so that both of its scan pins on the north edge meet top flops.
    if { [lindex $tails $index] != "-" && [lindex $heads $index] != "-" } {
      set middle [expr {[llength $slice] / 2}]
      dict set chains $index [list [lreverse [band_order [lrange $slice 0 [expr {$middle - 1}]]]] \
        [band_order [lrange $slice $middle end]]]
    } else {
      dict set chains $index [list [band_order $slice]]
    }
    incr position
  }
}
foreach clock [dict keys $flops_of] {
  if { [lsearch -exact $chain_clocks $clock] < 0 } {
    error "[llength [dict get $flops_of $clock]] scan flops on $clock, which has no chain"
  }
}

# A flop that drives a partition's pin drives a crossing, which stays
# unbuffered, so a chain's end on it would load the crossing with a scan input
# or a scan pin as well.
set partitions {}
foreach iterm [concat $tails $heads] {
  if { $iterm != "-" } {
    lappend partitions [[$iterm getInst] getName]
  }
}
proc drives_partition { flop partitions } {
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if { [[$iterm getInst] getName] in $partitions } {
      return 1
    }
  }
  return 0
}

# A chain, or its top flops ahead of a partition, that would end on a
# synchronizer's first or second stage or on a flop that drives a partition
# ends on its last other flop.
dict for { index parts } $chains {
  set ordered {}
  foreach flops $parts {
    for { set i [expr {[llength $flops] - 1}] } { $i >= 0 } { incr i -1 } {
      set flop [lindex $flops $i]
      if { ![first_stage $flop $clock_of] && ![second_stage $flop $clock_of] &&
           ![drives_partition $flop $partitions] } {
        break
      }
    }
    if { $i < 0 } {
      error "chain $index holds no flop that may end it"
    }
    set last [lindex $flops $i]
    lappend ordered [concat [lreplace $flops $i $i] [list $last]]
  }
  dict set chains $index $ordered
}

# PARTITION CHAINS
# Between a chain's partition input and its partition output, each partition
# chain leads from its scan_out to the next partition's scan_in, as the RTL joins
# them. Their lengths come from the partitions' own chain lists.
proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc block_chain_lengths { } {
  set lengths [dict create]
  if { ![info exists ::env(SCAN_BLOCK_CHAINS)] } {
    return $lengths
  }
  foreach file $::env(SCAN_BLOCK_CHAINS) {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if { ![regexp {"design": "([^"]+)"} $text -> design] } {
      error "$file is not a chain list"
    }
    foreach { - index length } [regexp -all -inline \
      {"index": (\d+), "clock": "[^"]*", "scan_in": "[^"]*", "scan_out": "[^"]*", "length": (\d+)} $text] {
      dict set lengths $design $index $length
    }
  }
  return $lengths
}

proc partition_chains { first head port lengths } {
  set segments {}
  set iterm $first
  while { [llength $segments] < 64 } {
    set inst [$iterm getInst]
    set design [[$inst getMaster] getName]
    if { ![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain] } {
      error "[pin_name $iterm] is not a partition's scan input"
    }
    if { ![dict exists $lengths $design $chain] } {
      error "SCAN_BLOCK_CHAINS gives no chain $chain of $design"
    }
    lappend segments [list [$inst getName] $chain [dict get $lengths $design $chain]]
    set output [$inst findITerm "scan_out\[$chain\]"]
    set net [$output getNet]
    set port_net [[[ord::get_db_block] findBTerm $port] getNet]
    if { ($head != "-" && [pin_name $output] == [pin_name $head]) || ($head == "-" && $net == $port_net) } {
      return $segments
    }
    set next ""
    if { $net != "NULL" } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [regexp {^scan_in\[\d+\]$} [[$load getMTerm] getName]] } {
          set next $load
        }
      }
    }
    if { $next == "" } {
      error "[pin_name $output] leads to no partition scan input"
    }
    set iterm $next
  }
  error "the partition chains from [pin_name $first] do not end"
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

proc stitch { flops previous } {
  foreach flop $flops {
    set scan_data [$flop findITerm SCD]
    if { [$scan_data getNet] != "NULL" } {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [net_of_output [$flop findITerm Q] "[$flop getName].scan_q"]
  }
  return $previous
}

# The RTL takes a partition output that continues in the top straight to the
# port, so the output moves to a net of its own before the port is taken over.
proc head_net { iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    if { $net != "NULL" } {
      $iterm disconnect
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set block_lengths [block_chain_lengths]
set report [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $report "\{\"design\": \"$::env(DESIGN_NAME)\", \"chains\": \["
foreach index [lsort -integer [dict keys $chains]] {
  set parts [dict get $chains $index]
  set tail [lindex $tails $index]
  set head [lindex $heads $index]
  set port_in "scan_in\[$index\]"
  set port_out "scan_out\[$index\]"
  set before [lindex $parts 0]
  set after {}
  if { [llength $parts] == 2 } {
    set after [lindex $parts 1]
  } elseif { $head != "-" } {
    lassign [list {} $before] before after
  }

  set previous [port_net $port_in]
  set first $tail
  if { $tail == "-" && $head != "-" } {
    foreach load [$previous getITerms] {
      if { [$load isInputSignal] && [regexp {^scan_in\[\d+\]$} [[$load getMTerm] getName]] } {
        set first $load
      }
    }
    if { $first == "-" } {
      error "$port_in reaches no partition scan input"
    }
  }
  set previous [stitch $before $previous]
  set partitions {}
  if { $first != "-" } {
    if { $tail != "-" } {
      $tail disconnect
      $tail connect $previous
    }
    set partitions [partition_chains $first $head $port_out $block_lengths]
  }
  if { $head != "-" } {
    set previous [stitch $after [head_net $head "scan_chain_${index}_head"]]
  }
  if { $first == "-" || $head != "-" } {
    drive_port $port_out $previous
  }

  set clock [lindex $chain_clocks $index]
  set flops [concat $before $after]
  set length [llength $flops]
  set segments {}
  if { [llength $partitions] > 0 } {
    lappend segments "\{\"top\": [llength $before]\}"
    foreach partition $partitions {
      lassign $partition inst chain chain_length
      lappend segments "\{\"instance\": \"$inst\", \"chain\": $chain, \"length\": $chain_length\}"
      incr length $chain_length
    }
    lappend segments "\{\"top\": [llength $after]\}"
  }
  set names {}
  # Names go out as the netlist spells them, without the database's escapes.
  foreach flop $flops {
    lappend names "\"[string map {\\ {} \" \\\"} [$flop getName]]\""
  }
  set separator [expr {$index == [lindex [lsort -integer [dict keys $chains]] end] ? "" : ","}]
  if { [llength $segments] > 0 } {
    puts $report "  \{\"index\": $index, \"clock\": \"$clock\", \"scan_in\": \"$port_in\",\
\"scan_out\": \"$port_out\", \"length\": $length,\n   \"segments\": \[[join $segments {, }]\],\
\n   \"flops\": \[[join $names {, }]\]\}$separator"
    puts "Scan chain $index on $clock: $length flops, [llength $before] in the top,\
[join [lmap partition $partitions { join [lrange $partition 0 1] { chain } }] {, }], [llength $after] in the top"
  } else {
    puts $report "  \{\"index\": $index, \"clock\": \"$clock\", \"scan_in\": \"$port_in\",\
\"scan_out\": \"$port_out\", \"length\": $length,\n   \"flops\": \[[join $names {, }]\]\}$separator"
    puts "Scan chain $index on $clock: $length flops"
  }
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
