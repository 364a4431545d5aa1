source [file join [file dirname [info script]] floorplan_util.tcl]

# Anchors go in after the rows are cut round the macros, since a row that holds a
# placed cell is not cut.
set block [ord::get_db_block]
set core_y0 [to_um [[$block getCoreArea] yMin]]
set core_x0 [to_um [[$block getCoreArea] xMin]]

# GATE-ENABLE REGISTERS
# Each partition's regional gate enables come from registers beside its core
# clock pin, in the vertical channel, so that the enable reaches the gate in the
# next cycle through a short wire.
proc driving_flop { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  foreach driver [$net getITerms] {
    if { [$driver isOutputSignal] && [[[$driver getInst] getMaster] isSequential] } {
      return [$driver getInst]
    }
  }
  return ""
}

set anchored 0
foreach partition [lsort -command compare_names [insts_of_master rxbf_quad]] {
  set clock_y [to_um [lindex [[$partition findITerm clk_core] getAvgXY] 2]]
  set box [$partition getBBox]
  set flops {}
  foreach pin {cg_rec_en cg_rep_en cg_cfg_en} {
    set flop [driving_flop [$partition findITerm $pin]]
    if { $flop != "" } {
      lappend flops $flop
    }
  }
  set y [snap_down [expr {$clock_y - 3.78 * [llength $flops] / 2}] 3.78 $core_y0]
  foreach flop $flops {
    set width [to_um [[$flop getMaster] getWidth]]
    if { [$partition getOrient] == "MY" } {
      set x [snap_down [expr {[to_um [$box xMin]] - 1 - $width}] 0.48 $core_x0]
    } else {
      set x [snap_up [expr {[to_um [$box xMax]] + 1}] 0.48 $core_x0]
    }
    anchor $flop $x $y
    set y [expr {$y + 3.78}]
    incr anchored
  }
}
puts "Gate enables: $anchored registers anchored beside the partitions' clock pins"
