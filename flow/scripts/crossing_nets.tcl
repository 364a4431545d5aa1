source [file join [file dirname [info script]] floorplan_util.tcl]

# PARTITION CROSSINGS
# The north partitions' streams cross the south row, and the south partitions'
# partial sums the north row, on TopMetal1, where the top has nothing else.
# Estimated on the lower layers these wires looked slow, and repair cut them
# with buffers that legalisation could only put in the channels, which then
# carried the crossings instead. Each crossing net and the buffers' nets along
# it keep to Metal5 and TopMetal1.
proc buffered_nets { net direction } {
  set found [list $net]
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { ![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]] } {
        continue
      }
      if { $direction == "back" && [$iterm isOutputSignal] } {
        set next [[[$iterm getInst] findITerm A] getNet]
      } elseif { $direction == "forward" && [$iterm isInputSignal] } {
        set next [[lindex [lmap other [[$iterm getInst] getITerms] { if { [$other isOutputSignal] } { set other } else { continue } }] 0] getNet]
      } else {
        continue
      }
      if { $next != "NULL" && [lsearch -exact $found $next] < 0 } {
        lappend found $next
        lappend nets $next
      }
    }
  }
  return $found
}

# A partial sum leaves its pin through a buffer in the horizontal channel,
# since the partition's output alone reached 313 fF on the crossing, against
# its limit of 300; returns the crossing net behind the buffer.
proc partial_sum_driver { iterm } {
  set net [$iterm getNet]
  foreach load [$net getITerms] {
    if { [string match crossing_driver* [[$load getInst] getName]] } {
      return [[[$load getInst] findITerm X] getNet]
    }
  }
  lassign [$iterm getAvgXY] found x y
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set name "crossing_driver_[llength [lsearch -all [lmap inst [$block getInsts] { $inst getName }] crossing_driver_*]]"
  set driver [odb::dbInst_create $block $master $name]
  set crossing [odb::dbNet_create $block "${name}_out"]
  foreach load [$net getITerms] {
    if { [$load isInputSignal] } {
      $load disconnect
      $load connect $crossing
    }
  }
  [$driver findITerm A] connect $net
  [$driver findITerm X] connect $crossing
  $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y + [to_dbu 2]}]
  $driver setPlacementStatus FIRM
  return $crossing
}

set crossing_nets {}
set unbuffered {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "rxbf_quad" } {
    continue
  }
  set north [expr {[lsearch -exact {u_quad2 u_quad3} [$inst getName]] >= 0}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    if { $north && [string match smp_* $pin] } {
      lappend crossing_nets {*}[buffered_nets $net back]
      lappend unbuffered [$net getName]
    } elseif { !$north && [string match psum_* $pin] } {
      set net [partial_sum_driver $iterm]
      lappend crossing_nets {*}[buffered_nets $net forward]
      lappend unbuffered [$net getName]
    }
  }
}
# The layer range itself is set by the layout tool's own hook, which reads
# these names.
set ::crossing_net_names [lmap net [lsort -unique $crossing_nets] { $net getName }]
if { [env_var_exists_and_non_empty CROSSING_LAYERS_TCL] } {
  source $::env(CROSSING_LAYERS_TCL)
}
puts "Partition crossings: [llength $::crossing_net_names] nets"

# The crossings go unbuffered: the stream register or the partition's output
# drives the 0.15 pF of a TopMetal1 crossing within its 0.3 pF limit, and a
# buffer halfway could only stand in a channel, which the wire would then take.
set_dont_touch [get_nets $unbuffered]
