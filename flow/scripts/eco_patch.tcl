source $::env(SCRIPTS_DIR)/load.tcl
set start $::env(ECO_START_VARIANT)
load_design ../$start/6_final.odb ../$start/6_final.sdc
source [file join [file dirname [info script]] floorplan_util.tcl]
source [file join [file dirname [info script]] scan_cells.tcl]
source [file join [file dirname [info script]] eco_util.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]

extract_routed 6_0_eco_start
set slack_before [list [worst_slack -max] [worst_slack -min]]
puts [format "Start timing: setup %.3f ns, hold %.3f ns" {*}$slack_before]

# The worst setup slack of the paths that each clock net's registers launch, at
# the start: a flop added to a leaf slows that leaf's clock, and so every path
# that its registers launch.
set ::launch_slack [dict create]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  set q [$inst findITerm Q]
  if { $clock_pin == "NULL" || $q == "NULL" || [$inst findITerm D] == "NULL" } {
    continue
  }
  if { [$clock_pin getNet] == "NULL" || [$q getNet] == "NULL" } {
    continue
  }
  set name [[$clock_pin getNet] getName]
  set slack [get_property [sta::db_to_sta_pin $q] slack_max]
  if { ![dict exists $::launch_slack $name] || $slack < [dict get $::launch_slack $name] } {
    dict set ::launch_slack $name $slack
  }
}

# PATCH
set stream [open $::env(ECO_PATCH)]
set patch [read $stream]
close $stream

# START STATE
remove_fillers
set state [dict create]
foreach inst [$block getInsts] {
  dict set state [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# NEW CELLS AND NETS
# New flops are the scan twins of what synthesis chose.
set new_insts [dict create]
set new_nets [dict create]
foreach name [dict get $patch nets] {
  dict set new_nets $name [odb::dbNet_create $block $name]
}
foreach register [dict get $patch registers] {
  set master [scan_twin_master [$db findMaster [dict get $register master]]]
  if { $master == "" } {
    error "no scan twin of [dict get $register master]"
  }
  set name [dict get $register name]
  set inst [odb::dbInst_create $block $master [db_name $name]]
  dict set new_insts $name $inst
  set output [db_name [lindex [split $name \$] 0]]
  if { [$block findNet $output] != "NULL" } {
    set output "eco_q_[dict size $new_nets]"
  }
  set net [odb::dbNet_create $block $output]
  dict set new_nets $name $net
  connect [$inst findITerm Q] $net
}
foreach cell [dict get $patch cells] {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $cell master]] [dict get $cell name]]
  dict set new_insts [dict get $cell name] $inst
}

# Each pin of a new cell with what it connects to.
set edges {}
foreach register [dict get $patch registers] {
  dict for { pin source } [dict get $register pins] {
    lappend edges [list [dict get $register name] $pin $source]
  }
}
foreach cell [dict get $patch cells] {
  dict for { pin source } [dict get $cell pins] {
    lappend edges [list [dict get $cell name] $pin $source]
  }
}

# PLACEMENT
# Each new cell goes to the centroid of the existing cells it connects and of
# its new neighbours, found by repeated averaging.
proc source_point { source } {
  if { [dict exists $source port] } {
    set bterm [[ord::get_db_block] findBTerm [dict get $source port]]
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if { [dict exists $source instance] && ![dict exists $::new_insts [dict get $source instance]] } {
    return [inst_center [[ord::get_db_block] findInst [dict get $source instance]]]
  }
  return ""
}

# The new cell or register that drives each new net.
set net_driver [dict create]
foreach cell [dict get $patch cells] {
  dict for { pin source } [dict get $cell pins] {
    set iterm [[dict get $new_insts [dict get $cell name]] findITerm $pin]
    if { [$iterm getIoType] == "OUTPUT" } {
      dict set net_driver [dict get $source net] [dict get $cell name]
    }
  }
}

set anchors [dict create]
set neighbours [dict create]
foreach name [dict keys $new_insts] {
  dict set anchors $name {}
  dict set neighbours $name {}
}
proc link { a b } {
  dict lappend ::neighbours $a $b
  dict lappend ::neighbours $b $a
}
foreach edge $edges {
  lassign $edge name pin source
  if { $pin == "RESET_B" } {
    continue
  }
  if { [dict exists $source net] } {
    set driver [dict get $net_driver [dict get $source net]]
    if { $driver != $name } {
      link $name $driver
    }
  } elseif { [dict exists $source instance] && [dict exists $new_insts [dict get $source instance]] } {
    link $name [dict get $source instance]
  } else {
    set point [source_point $source]
    if { $point != "" } {
      dict lappend anchors $name $point
    }
  }
}
foreach item [dict get $patch reconnect] {
  set source [dict get $item source]
  set point [inst_center [$block findInst [dict get $item instance]]]
  if { [dict exists $source net] } {
    dict lappend anchors [dict get $net_driver [dict get $source net]] $point
  } elseif { [dict exists $source instance] && [dict exists $new_insts [dict get $source instance]] } {
    dict lappend anchors [dict get $source instance] $point
  }
}

# A point that falls on a partition or an SRAM goes to the nearest of its edges,
# so that the legalizer does not carry the cell along a channel.
set blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    set box [$inst getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc outside_blocks { x y } {
  set margin [to_dbu 5]
  foreach box $::blocks {
    lassign $box x0 y0 x1 y1
    if { $x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1 } {
      continue
    }
    set moves [list [list [expr {$x - $x0}] [expr {$x0 - $margin}] $y] [list [expr {$x1 - $x}] [expr {$x1 + $margin}] $y] \
      [list [expr {$y - $y0}] $x [expr {$y0 - $margin}]] [list [expr {$y1 - $y}] $x [expr {$y1 + $margin}]]]
    lassign [lindex [lsort -real -index 0 $moves] 0] - x y
  }
  return [list $x $y]
}

set all_points [concat {*}[dict values $anchors]]
set middle [list [expr {[tcl::mathop::+ {*}[lmap p $all_points { lindex $p 0 }]] / [llength $all_points]}] \
  [expr {[tcl::mathop::+ {*}[lmap p $all_points { lindex $p 1 }]] / [llength $all_points]}]]
set position [dict create]
foreach name [dict keys $new_insts] {
  dict set position $name $middle
}
for { set round 0 } { $round < 50 } { incr round } {
  set next [dict create]
  dict for { name inst } $new_insts {
    set points [concat [dict get $anchors $name] [lmap other [dict get $neighbours $name] { dict get $position $other }]]
    if { [llength $points] == 0 } {
      dict set next $name [dict get $position $name]
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]
    dict set next $name [outside_blocks $x $y]
  }
  set position $next
}
dict for { name inst } $new_insts {
  lassign [dict get $position $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# CONNECTIONS TO EXISTING NETS
# A load joins the net of its source, or of a buffer behind it, that is nearest
# and has room under the fanout limit. Where none has room, a new buffer on the
# nearest takes the load and the old load nearest to it.
set fanout_limit 8
set buffer_master [$db findMaster sg13g2_buf_2]
set ::added_buffers {}

proc tree_nets { net pattern } {
  set nets [list $net]
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    foreach iterm [loads_of [lindex $nets $i]] {
      set inst [$iterm getInst]
      if { ![regexp $pattern [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

proc net_distance { net point } {
  lassign $point x y
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [inst_center [$iterm getInst]] px py
    lappend xs $px
    lappend ys $py
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set dx [expr {max(0, [tcl::mathfunc::min {*}$xs] - $x, $x - [tcl::mathfunc::max {*}$xs])}]
  set dy [expr {max(0, [tcl::mathfunc::min {*}$ys] - $y, $y - [tcl::mathfunc::max {*}$ys])}]
  return [expr {$dx + $dy}]
}

proc nearest_net { nets point limit } {
  set best ""
  set best_distance 1e30
  foreach net $nets {
    if { $limit > 0 && [fanout $net] >= $limit } {
      continue
    }
    set distance [net_distance $net $point]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc attach_to_tree { iterm root pattern } {
  set point [inst_center [$iterm getInst]]
  set nets [tree_nets $root $pattern]
  set net [nearest_net $nets $point $::fanout_limit]
  if { $net == "" } {
    set full [nearest_net $nets $point 0]
    set name "eco_fanout_[llength $::added_buffers]"
    set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
    lappend ::added_buffers $buffer
    lassign $point x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
    connect [$buffer findITerm A] $full
    connect [$buffer findITerm X] $net
    set moved ""
    set moved_distance 1e30
    foreach load [loads_of $full] {
      if { [$load getInst] == $buffer } {
        continue
      }
      lassign [inst_center [$load getInst]] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if { $distance < $moved_distance } {
        set moved $load
        set moved_distance $distance
      }
    }
    connect $moved $net
    lappend ::eco_endpoints $moved
    puts "ECO: $name on [$full getName] takes [[$moved getInst] getName]/[[$moved getMTerm] getName] and the new load"
  }
  connect $iterm $net
}

# Constants come from tie cells of their own.
proc tie_net { iterm value } {
  set master [[ord::get_db] findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set name "eco_tie_[llength $::added_ties]"
  set tie [odb::dbInst_create [ord::get_db_block] $master $name]
  lappend ::added_ties $tie
  lassign [inst_center [$iterm getInst]] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create [ord::get_db_block] $name]
  connect [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] $net
  return $net
}
set ::added_ties {}
set ::eco_endpoints {}

proc attach { iterm source } {
  if { [dict exists $source net] } {
    connect $iterm [dict get $::new_nets [dict get $source net]]
  } elseif { [dict exists $source constant] } {
    connect $iterm [tie_net $iterm [dict get $source constant]]
  } elseif { [dict exists $source port] } {
    attach_to_tree $iterm [[[ord::get_db_block] findBTerm [dict get $source port]] getNet] {^sg13g2_buf_}
  } elseif { [dict exists $::new_insts [dict get $source instance]] } {
    connect $iterm [dict get $::new_nets [dict get $source instance]]
  } else {
    set inst [[ord::get_db_block] findInst [dict get $source instance]]
    if { $inst == "NULL" } {
      error "no instance [dict get $source instance] in the routed design"
    }
    set driver [$inst findITerm [dict get $source pin]]
    if { [$driver getNet] == "NULL" } {
      connect $driver [odb::dbNet_create [ord::get_db_block] "eco_out_[$inst getName]"]
    }
    attach_to_tree $iterm [$driver getNet] {^sg13g2_buf_}
  }
}

# The new cells take their places before they join existing nets, whose
# nearest buffer or leaf depends on where they stand.
legalize [dict values $new_insts]
foreach edge $edges {
  lassign $edge name pin source
  attach [[dict get $new_insts $name] findITerm $pin] $source
}

# CHANGED REGISTERS
# Each changed pin leaves its old net, and the logic that drove only that pin
# goes, through any buffers that repair put behind it.
set removed {}
proc sweep { net } {
  if { [fanout $net] > 0 } {
    return
  }
  set driver [driver_of $net]
  if { $driver == "" } {
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      dict unset ::touched [$net getName]
      odb::dbNet_destroy $net
    }
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if { [$master getType] != "CORE" || [$inst findITerm CLK] != "NULL" || [is_clock_gate $inst] } {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] == "INPUT" && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
      touch [$iterm getNet]
    }
  }
  lappend ::removed [$inst getName]
  dict unset ::touched [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    sweep $input
  }
}

foreach item [dict get $patch reconnect] {
  if { [dict exists $item port] } {
    error "output port [dict get $item port] changes: not supported"
  }
  set iterm [[$block findInst [dict get $item instance]] findITerm [dict get $item pin]]
  set old [$iterm getNet]
  attach $iterm [dict get $item source]
  lappend ::eco_endpoints $iterm
  sweep $old
}
set expected [lsort [dict get $patch dead]]
set missing {}
foreach name $expected {
  if { [lsearch -exact $removed [db_name $name]] < 0 && [$block findInst $name] != "NULL" } {
    lappend missing $name
  }
}
if { [llength $missing] > 0 } {
  puts "Warning: cells that the patch finds dead still drive loads: $missing"
}
puts "ECO: [llength $removed] cells removed, [llength $expected] of them dead in the netlist and the rest added by repair"

# CLOCK, RESET AND SCAN OF NEW FLOPS
# Each new flop hangs on the nearest leaf of its clock's tree, ungated and with
# room under the fanout limit.
# The tree's leaves are inverters, so the walk keeps count of the inversions.
proc clock_leaves { port } {
  set nets [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
  set leaves {}
  for { set i 0 } { $i < [llength $nets] } { incr i } {
    lassign [lindex $nets $i] net inverted
    set flops 0
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [[$iterm getMTerm] getName] == "CLK" && [$inst findITerm D] != "NULL" } {
        incr flops
      } elseif { [regexp {^sg13g2_(buf|inv|dlygate)} $master] } {
        set output [driver_of_inst $inst]
        if { $output != "" } {
          lappend nets [list [$output getNet] [expr {$inverted ^ [string match *inv* $master]}]]
        }
      }
    }
    if { $flops > 0 && !$inverted } {
      lappend leaves $net
    }
  }
  return $leaves
}

# A flop takes the nearest leaf with room, and a leaf takes at most three new
# flops: six on one leaf of the north strip took its slew over the limit. A
# leaf driven by a cell of drive strength under 4, or whose registers launch a
# path with under 1 ns of setup slack, takes none: in the first ECO run three
# new flops on a leaf driven by an sg13g2_inv_2 delayed its registers' launch
# by 0.19 ns, on the block's worst register path.
set ::leaf_min_drive 4
set ::leaf_min_launch_slack 1.0
proc leaf_eligible { net } {
  set driver [driver_of $net]
  if { $driver == "" || ![regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] -> drive] } {
    return 0
  }
  if { $drive < $::leaf_min_drive } {
    return 0
  }
  set name [$net getName]
  if { [dict exists $::launch_slack $name] && [dict get $::launch_slack $name] < $::leaf_min_launch_slack } {
    return 0
  }
  return 1
}
proc nearest_leaf { nets point limit } {
  set best ""
  set best_distance 1e30
  foreach net $nets {
    if { [fanout $net] >= $limit || [dict get $::leaf_added $net] >= $::leaf_added_limit || ![leaf_eligible $net] } {
      continue
    }
    set distance [net_distance $net $point]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best != "" } {
    dict incr ::leaf_added $best
  }
  return $best
}
set ::leaf_added_limit 3
set ::leaf_added [dict create]

set scan_root [[$block findBTerm scan_en] getNet]
foreach register [dict get $patch registers] {
  set inst [dict get $new_insts [dict get $register name]]
  set clock [dict get $register clock]
  if { ![info exists leaves($clock)] } {
    set leaves($clock) [clock_leaves $clock]
    foreach net $leaves($clock) {
      dict set ::leaf_added $net 0
    }
    set eligible [llength [lmap net $leaves($clock) { if { [leaf_eligible $net] } { set net } else { continue } }]]
    puts "ECO: $clock has [llength $leaves($clock)] ungated leaves, $eligible of them with a strong driver and launch slack"
  }
  set leaf [nearest_leaf $leaves($clock) [inst_center $inst] $fanout_limit]
  if { $leaf == "" } {
    error "no leaf of $clock has room for [dict get $register name]"
  }
  connect [$inst findITerm CLK] $leaf
  # The flops already on the leaf see its added load in their clock.
  foreach load [loads_of $leaf] {
    foreach pin {D SCD} {
      if { [[$load getInst] findITerm $pin] != "NULL" } {
        lappend ::eco_endpoints [[$load getInst] findITerm $pin]
      }
    }
  }
  lassign [inst_center $inst] fx fy
  lassign [inst_center [[driver_of $leaf] getInst]] lx ly
  puts [format "ECO: %s on clock leaf %s (%s, launch slack %.3f ns), %.1f um from its driver" [dict get $register name] \
    [$leaf getName] [[[[driver_of $leaf] getInst] getMaster] getName] [dict get $::launch_slack [$leaf getName]] \
    [to_um [expr {abs($fx - $lx) + abs($fy - $ly)}]]]
  attach_to_tree [$inst findITerm SCE] $scan_root {^sg13g2_buf_}
  lappend ::eco_endpoints [$inst findITerm D]
}

# SCAN CHAINS
# Each new flop joins the chain of the nearest top flop on its clock, ahead of
# the element that followed that flop: the next flop, the partition's scan input
# or the chain's scan output.
set stream [open $::env(ECO_START_CHAINS)]
set chain_text [read $stream]
close $stream
set chains [dict create]
foreach line [split $chain_text \n] {
  if { [regexp {"index": (\d+), "clock": "([^"]*)", "scan_in": "[^"]*", "scan_out": "([^"]*)"} $line \
    -> index clock scan_out] } {
    dict set chains $index [dict create clock $clock scan_out $scan_out segments {} flops {}]
  }
  if { [regexp {"segments": \[(.*)\]} $line -> segments] } {
    dict set chains $index segments [regexp -all -inline {\{[^\}]*\}} $segments]
  }
  if { [regexp {"flops": \[(.*)\]\}} $line -> names] } {
    dict set chains $index flops [lmap item [regexp -all -inline {"[^"]*"} $names] { string range $item 1 end-1 }]
  }
}
dict for { index chain } $chains {
  set before [llength [dict get $chain flops]]
  regexp {"top": (\d+)} [lindex [dict get $chain segments] 0] -> before
  dict set chains $index before $before
}
set tails [split $::env(SCAN_TAILS)]

proc scan_input { index position } {
  set chain [dict get $::chains $index]
  set flops [dict get $chain flops]
  set before [dict get $chain before]
  if { $position < [llength $flops] && $position != $before } {
    return [[[ord::get_db_block] findInst [lindex $flops $position]] findITerm SCD]
  }
  set tail [lindex $::tails $index]
  if { $position == $before && $tail != "-" } {
    set slash [string last / $tail]
    return [[[ord::get_db_block] findInst [string range $tail 0 [expr {$slash - 1}]]] \
      findITerm [string range $tail [expr {$slash + 1}] end]]
  }
  return [[ord::get_db_block] findBTerm [dict get $chain scan_out]]
}

foreach register [dict get $patch registers] {
  set name [dict get $register name]
  set inst [dict get $new_insts $name]
  lassign [inst_center $inst] x y
  set best ""
  set best_distance 1e30
  dict for { index chain } $chains {
    if { [dict get $chain clock] != [dict get $register clock] } {
      continue
    }
    set position 0
    foreach flop [dict get $chain flops] {
      incr position
      if { [dict exists $new_insts $flop] } {
        continue
      }
      lassign [inst_center [$block findInst $flop]] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if { $distance < $best_distance } {
        set best [list $index $position]
        set best_distance $distance
      }
    }
  }
  lassign $best index position
  # Flops that follow the same flop go in one after another, ahead of its successor.
  set flops [dict get $chains $index flops]
  while { $position < [llength $flops] && [dict exists $new_insts [lindex $flops $position]] } {
    incr position
  }
  set next [scan_input $index $position]
  set old [$next getNet]
  connect [$inst findITerm SCD] $old
  if { [string match *dbBTerm* $next] } {
    $next disconnect
    touch $old
    $next connect [dict get $new_nets $name]
  } else {
    connect $next [dict get $new_nets $name]
    lappend ::eco_endpoints $next
  }
  lappend ::eco_endpoints [$inst findITerm SCD]
  dict set chains $index flops [linsert $flops $position $name]
  if { $position <= [dict get $chains $index before] } {
    dict set chains $index before [expr {[dict get $chains $index before] + 1}]
  }
  puts [format "ECO: %s in chain %d after %s, %.1f um away" $name $index [lindex $flops [expr {$position - 1}]] \
    [to_um $best_distance]]
}

# The chain list of the patched top, in the layout that the stitch step writes.
set report [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $report "\{\"design\": \"$::env(DESIGN_NAME)\", \"chains\": \["
set indices [lsort -integer [dict keys $chains]]
foreach index $indices {
  set chain [dict get $chains $index]
  set flops [dict get $chain flops]
  set length [llength $flops]
  set segments [dict get $chain segments]
  if { [llength $segments] > 0 } {
    set parts [lrange $segments 1 end-1]
    foreach part $parts {
      regexp {"length": (\d+)} $part -> count
      incr length $count
    }
    set segments [concat [list "\{\"top\": [dict get $chain before]\}"] $parts \
      [list "\{\"top\": [expr {[llength $flops] - [dict get $chain before]}]\}"]]
  }
  set names [lmap flop $flops { format {"%s"} [string map {\\ {}} $flop] }]
  set separator [expr {$index == [lindex $indices end] ? "" : ","}]
  set head "  \{\"index\": $index, \"clock\": \"[dict get $chain clock]\", \"scan_in\": \"scan_in\[$index\]\",\
\"scan_out\": \"[dict get $chain scan_out]\", \"length\": $length,"
  if { [llength $segments] > 0 } {
    puts $report "$head\n   \"segments\": \[[join $segments {, }]\],\n   \"flops\": \[[join $names {, }]\]\}$separator"
  } else {
    puts $report "$head\n   \"flops\": \[[join $names {, }]\]\}$separator"
  }
}
puts $report "\]\}"
close $report

# FANOUT OF NEW NETS
# Synthesis buffered some of the copied nets; here a buffer takes the loads
# farthest from the driver, so that no new net has more than eight.
proc split_fanout { net } {
  set loads [loads_of $net]
  if { [llength $loads] <= $::fanout_limit } {
    return
  }
  lassign [inst_center [[driver_of $net] getInst]] x y
  set sorted [lsort -integer -index 1 [lmap load $loads {
    lassign [inst_center [$load getInst]] lx ly
    list $load [expr {abs($lx - $x) + abs($ly - $y)}]
  }]]
  set far [lmap item [lrange $sorted [expr {$::fanout_limit - 1}] end] { lindex $item 0 }]
  set xs [lmap load $far { lindex [inst_center [$load getInst]] 0 }]
  set ys [lmap load $far { lindex [inst_center [$load getInst]] 1 }]
  set name "eco_fanout_[llength $::added_buffers]"
  set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  lappend ::added_buffers $buffer
  $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create [ord::get_db_block] "${name}_net"]
  connect [$buffer findITerm A] $net
  connect [$buffer findITerm X] $output
  foreach load $far {
    connect $load $output
  }
  split_fanout $output
}
foreach net [dict values $new_nets] {
  split_fanout $net
}

# LEGAL PLACES OF ADDED BUFFERS
legalize [concat $::added_buffers $::added_ties]
foreach inst [concat [dict values $new_insts] $::added_buffers $::added_ties] {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

set ::rerouted [reroute eco]

set ::eco_endpoints [lsort -unique $::eco_endpoints]
puts [format "ECO ends after routing: %d, setup %.3f ns, hold %.3f ns" [llength $::eco_endpoints] {*}[eco_slacks]]

# HOLD
# Ends that miss the margin get delay cells ahead of the pin, one round at a
# time on the flow's extracted wires. A later stage (eco_signoff_repair.tcl)
# judges the same ends on sign-off's parasitics.
set hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN)
for { set round 1 } { $round <= 4 } { incr round } {
  set missed [hold_round $hold_margin hold_$round eco_hold]
  if { $missed == 0 } {
    break
  }
  puts [format "ECO ends after hold round %d: %d missed, setup %.3f ns, hold %.3f ns" $round $missed {*}[eco_slacks]]
}
write_endpoints $::env(RESULTS_DIR)/eco_endpoints.txt

# FINISH
repair_antennas
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect

set moved 0
set resized 0
dict for { name entry } $state {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    continue
  }
  if { [$inst getLocation] != [lindex $entry 1] } {
    incr moved
  }
  if { [[$inst getMaster] getName] != [lindex $entry 2] } {
    incr resized
  }
}
set slack_after [list [worst_slack -max] [worst_slack -min]]
lassign [eco_slacks] eco_setup eco_hold
puts "ECO summary"
puts "  cells added: [expr {[dict size $new_insts] + [llength $::added_buffers] + [llength $::added_ties] + $::hold_cells}]\
([dict size $new_insts] from the patch, [llength $::added_buffers] fanout buffers, [llength $::added_ties] ties,\
$::hold_cells hold cells)"
puts "  cells removed: [llength $removed]"
puts "  cells resized: $resized"
puts "  cells moved: $moved"
puts "  nets routed again: $::rerouted"
puts [format "  setup: %.3f ns before, %.3f ns after; ECO ends %.3f ns" [lindex $slack_before 0] [lindex $slack_after 0] $eco_setup]
puts [format "  hold: %.3f ns before, %.3f ns after; ECO ends %.3f ns" [lindex $slack_before 1] [lindex $slack_after 1] $eco_hold]
puts "  run time: [expr {[clock seconds] - $started}] s"
if { $moved > 0 } {
  error "$moved cells of the start moved"
}

# Names of added and removed cells, for the sign-off's comparison with the start.
set added [lmap inst [concat [dict values $new_insts] $::added_buffers $::added_ties] { $inst getName }]
foreach inst [$block getInsts] {
  if { [string match eco_hold* [$inst getName]] } {
    lappend added [$inst getName]
  }
}
set stream [open $::env(REPORTS_DIR)/eco_cells.json w]
puts $stream "\{\"added\": \[[join [lmap name [lsort $added] { format {"%s"} [string map {\\ {}} $name] }] {, }]\],"
puts $stream " \"flops\": \[[join [lmap name [lsort [dict keys $new_insts]] {
  if { [[[dict get $new_insts $name] getMaster] isSequential] } { format {"%s"} $name } else { continue } }] {, }]\],"
puts $stream " \"removed\": \[[join [lmap name [lsort $removed] { format {"%s"} [string map {\\ {}} $name] }] {, }]\]\}"
close $stream

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
