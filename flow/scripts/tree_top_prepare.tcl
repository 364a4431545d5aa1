source [file join [file dirname [info script]] floorplan_util.tcl]
source [file join [file dirname [info script]] crossing_nets.tcl]

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set ::clock_step 250.0

# Buffers from a net along a path of points, at most one step apart; returns
# the last buffer's output net.
proc buffer_path { name net points { cell sg13g2_buf_8 } } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set index 0
  foreach point $points {
    lassign $point x y
    set buffer [odb::dbInst_create $block $master "${name}_$index"]
    # The net must not share its buffer's name, since the timer then reads
    # the net's parasitic nodes as the buffer's pins and drops them.
    set output [odb::dbNet_create $block "${name}_${index}_net"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation [to_dbu [expr {$x - 0.5 * [to_um [$master getWidth]]}]] [to_dbu $y]
    $buffer setPlacementStatus PLACED
    set net $output
    incr index
  }
  return $net
}

# Points from one place to another, first along y, then along x, one step
# apart; the last point is the end.
proc path_points { x0 y0 x1 y1 { step 0 } } {
  if { $step == 0 } {
    set step $::clock_step
  }
  set points {}
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  for { set i 1 } { $i <= $count } { incr i } {
    set walked [expr {$length * $i / $count}]
    if { $walked <= abs($y1 - $y0) } {
      lappend points [list $x0 [expr {$y0 + ($y1 > $y0 ? $walked : -$walked)}]]
    } else {
      set along [expr {$walked - abs($y1 - $y0)}]
      lappend points [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y1]
    }
  }
  return $points
}

# GEOMETRY
set partitions [lsort -command compare_names [insts_of_master rxbf_quad]]
set south_west [[lindex $partitions 0] getBBox]
set south_east [[lindex $partitions 1] getBBox]
set north_west [[lindex $partitions 2] getBBox]
set channel_x [expr {([to_um [$south_west xMax]] + [to_um [$south_east xMin]]) / 2}]
set channel_y [expr {([to_um [$south_west yMax]] + [to_um [$north_west yMin]]) / 2}]
set row_top [to_um [$north_west yMax]]
set row_bottom [to_um [$south_west yMin]]
set core [$block getCoreArea]

# CLK_CORE SINKS
# Every sink leaves the port's net; the trunk then runs from the pin down the
# vertical channel to the crossing of the channels, between the four partition
# clock pins, and every branch starts there.
set port_net [[$block findBTerm clk_core] getNet]
set partition_pins {}
set sinks {}
foreach iterm [$port_net getITerms] {
  if { [[$iterm getInst] getMaster] == [[lindex $partitions 0] getMaster] } {
    lappend partition_pins $iterm
  } else {
    lappend sinks $iterm
  }
}
foreach iterm [concat $partition_pins $sinks] {
  $iterm disconnect
}

# TRUNK
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [to_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [expr {[to_um [$core yMax]] - 4}]
# The trunk is common to every pair of sinks, but a check without credit for
# the common path counts OCV on all of it ahead of the partition roots: it runs
# on stronger buffers at longer steps, 0.4 ns shorter than on the branches' ones.
set trunk_points [concat [list [list $pin_x $pin_y]] [path_points $pin_x $pin_y $channel_x $channel_y 400.0]]
set trunk_end [buffer_path clock_trunk $port_net $trunk_points sg13g2_buf_16]
puts [format "Clock trunk: %d buffers to %.1f, %.1f um" [llength $trunk_points] $channel_x $channel_y]

# PARTITION BRANCHES
# Two buffers for each, the first at the trunk's end and the second halfway,
# so that the four branches are alike; they share one buffer at the trunk's
# end, which keeps its fanout within eight.
set partition_hub [buffer_path clock_partitions $trunk_end [list [list $channel_x $channel_y]]]
foreach iterm $partition_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set x [to_um $x]
  set y [to_um $y]
  set offset [expr {$x < $channel_x ? -3 : 3}]
  set points [list [list [expr {$channel_x + $offset}] [expr {$channel_y + ($y > $channel_y ? 2 : -2)}]] \
    [list [expr {$channel_x + $offset}] [expr {($channel_y + $y) / 2}]]]
  set net [buffer_path "clock_branch_[$inst getName]" $partition_hub $points]
  $iterm connect $net
}

# CLOCK GATES AMONG THEIR REGISTERS
# A gate stands at the centre of the registers that it clocks, so that the tree
# below it starts among them.
proc load_centre { net } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set gates {}
set registers {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if { [is_clock_gate $inst] } {
    lappend gates $iterm
    lassign [load_centre [[$inst findITerm GCLK] getNet]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
  } else {
    lappend registers $iterm
  }
}
detailed_placement

# TOP BRANCHES
# One branch runs to each pass-through stage along the horizontal channel, and
# one to each strip along the vertical channel. At its end it parts into a tap
# for the registers there, whose tree the tree builder makes, and a branch of
# its own for each clock gate, so that every gated tree can be balanced apart.
set areas [dict create]
foreach stage {u_pass_west u_pass_mid u_pass_east} {
  set box [lindex [[[$block findGroup $stage] getRegion] getBoundaries] 0]
  set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict set areas $stage [list $x [expr {$channel_y + 3}]]
}
dict set areas north [list $channel_x [expr {$row_top + 6}]]
dict set areas south [list $channel_x [expr {$row_bottom - 6}]]

proc area_of { iterm } {
  set group [[$iterm getInst] getGroup]
  if { $group != "NULL" && [string match u_pass_* [$group getName]] } {
    return [$group getName]
  }
  lassign [$iterm getAvgXY] found x y
  return [expr {[to_um $y] > $::channel_y ? "north" : "south"}]
}
set ::channel_y $channel_y

set tap_nets {}
set gate_count 0
dict for { area place } $areas {
  lassign $place x y
  set hub [buffer_path "clock_$area" $trunk_end [path_points $channel_x $channel_y $x $y]]
  set members [lmap iterm $registers { if { [area_of $iterm] == $area } { set iterm } else { continue } }]
  if { [llength $members] > 0 } {
    set tap [buffer_path "clock_tap_$area" $hub [list [list $x [expr {$y + ($y > $channel_y ? 3 : -3)}]]]]
    foreach iterm $members {
      $iterm connect $tap
    }
    lappend tap_nets $tap
  }
  # Gate branches leave in groups of seven, each group behind a buffer of its
  # own, for the fanout limit.
  set area_gates [lmap iterm $gates { if { [area_of $iterm] == $area } { set iterm } else { continue } }]
  for { set first 0 } { $first < [llength $area_gates] } { incr first 7 } {
    set group_hub [buffer_path "clock_${area}_gates_[expr {$first / 7}]" $hub [list [list $x $y]]]
    foreach iterm [lrange $area_gates $first [expr {$first + 6}]] {
      lassign [$iterm getAvgXY] found gate_x gate_y
      set points [path_points $x $y [to_um $gate_x] [to_um $gate_y]]
      $iterm connect [buffer_path "clock_gate_$gate_count" $group_hub $points]
      incr gate_count
    }
  }
  puts "Clock branch $area: [llength $members] registers and [llength $area_gates] clock gates"
}

# REGISTERS BESIDE LATER GATES
# A gate that clocks registers and further gates gets buffers in front of its
# registers, so that they can wait for the registers behind the later gates.
# Behind the replay gate they had been clocked 0.6 ns before those on one
# buffer, and 742 of them on one seven-level tree came 0.55 ns after every
# other branch. They are now split by location into groups of at most
# 350 um a side, each on a buffer and a tree of its own at its centre.
set ::group_span 350.0

proc iterm_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  return [list [to_um $x] [to_um $y]]
}

proc location_groups { iterms } {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { ($width <= $::group_span && $height <= $::group_span) || [llength $iterms] < 16 } {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed [lmap iterm $iterms { list [lindex [iterm_xy $iterm] $axis] $iterm }]
  set sorted [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [location_groups [lrange $sorted 0 [expr {$half - 1}]]] \
    [location_groups [lrange $sorted $half end]]]
}

set gated_nets {}
set gated_count 0
set ::gated_owners [dict create]
foreach inst [$block getInsts] {
  if { ![is_clock_gate $inst] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated == "NULL" } {
    continue
  }
  set registers {}
  set later_gates 0
  foreach iterm [$gated getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [is_clock_gate [$iterm getInst]] } {
      incr later_gates
    } else {
      lappend registers $iterm
    }
  }
  if { $later_gates == 0 || [llength $registers] == 0 } {
    continue
  }
  set groups [location_groups $registers]
  foreach group $groups {
    set xs [lmap iterm $group { lindex [iterm_xy $iterm] 0 }]
    set ys [lmap iterm $group { lindex [iterm_xy $iterm] 1 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set net [buffer_path "clock_gated_$gated_count" $gated [list [list $x $y]]]
    dict lappend ::gated_owners [$inst getName] "clock_gated_${gated_count}_0"
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lappend gated_nets $net
    incr gated_count
  }
  puts [format "Clock gate %s: %d registers beside %d later gates in %d groups" [$inst getName] \
    [llength $registers] $later_gates [llength $groups]]
}
detailed_placement

# TREES
# The tree builder builds below the branches' ends and below every clock gate,
# and leaves the trunk and the partition branches as they stand. The other two
# clocks get trees from their pins.
set tree_nets [concat $tap_nets $gated_nets]
foreach clock {clk_sys clk_cfg} {
  lappend tree_nets [[$block findBTerm $clock] getNet]
}
foreach inst [$block getInsts] {
  if { [is_clock_gate $inst] } {
    set net [[$inst findITerm GCLK] getNet]
    if { $net != "NULL" } {
      lappend tree_nets $net
    }
  }
}
set ::env(CTS_ARGS) [concat [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -clk_nets [lmap net $tree_nets { $net getName }]] [env_var_or_empty TOP_TREE_ARGS]]
puts "Clock trees: [llength $tree_nets] nets"
