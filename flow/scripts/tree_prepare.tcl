source [file join [file dirname [info script]] floorplan_util.tcl]

set block [ord::get_db_block]

# LOCAL CLOCK GATES
# A gate behind a regional gate stands at the centre of the registers that it
# clocks, so that its tree starts among them. The replay window's advance gate
# drives most of them.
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

set root_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend root_nets [[$block findBTerm [get_name $source]] getNet]
  }
}
set moved 0
foreach inst [$block getInsts] {
  if { ![is_clock_gate $inst] || [lsearch -exact $root_nets [[$inst findITerm CLK] getNet]] >= 0 } {
    continue
  }
  lassign [load_centre [[$inst findITerm GCLK] getNet]] x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  incr moved
}
detailed_placement
puts "Local clock gates: $moved moved to the centres of their registers"

# REGIONAL CLOCK GATES
# The gates on the clock roots stay next to the core clock pin, where the
# floorplan anchored them. The tree builder moves gates towards their loads, so
# every gate is held in place until the tree is built and repaired.
set pin_box [[$block findBTerm clk_core] getBBox]
foreach inst [$block getInsts] {
  if { ![is_clock_gate $inst] } {
    continue
  }
  if { [lsearch -exact $root_nets [[$inst findITerm CLK] getNet]] >= 0 } {
    set box [$inst getBBox]
    puts [format "Regional clock gate %s: %.1f um from the clock pin" [$inst getName] \
      [to_um [expr {abs([$box xMax] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]]]
  }
  $inst setPlacementStatus FIRM
}

# SRAM CLOCKS
# The SRAMs' clock pins leave their nets while the tree is built, or the tree
# builder gives them a macro tree of their own; the step after the tree hangs
# them on the register tree.
set ::sram_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [lsearch -exact $root_nets $net] >= 0 } {
      lappend ::sram_clocks $iterm $net
      $iterm disconnect
    }
  }
}
puts "SRAM clocks: [expr {[llength $::sram_clocks] / 2}] pins taken off the tree"
