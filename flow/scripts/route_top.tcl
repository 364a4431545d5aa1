source [file join [file dirname [info script]] route_layers_top.tcl]

# PARTITION DIODES
# The partition's abstract has no antenna values, so the router cannot protect
# the gates behind its inputs from the top's long wires, nor the top's gates
# that its outputs drive. A diode stands outside the partition beside each
# connected input pin, and beside each top pin that an output drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
proc add_diode { net x y } {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode "partition_diode_$::count"]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $kept
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::count
}
set ::diode $diode
set ::count 0
foreach partition [insts_of_master rxbf_quad] {
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] < 2 } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      set x [expr {$x <= [$box xMin] ? $x - [to_dbu 2] : ($x >= [$box xMax] ? $x + [to_dbu 1] : $x)}]
      set y [expr {$y <= [$box yMin] ? $y - [to_dbu 4] : ($y >= [$box yMax] ? $y + [to_dbu 1] : $y)}]
      add_diode $net $x $y
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [$load getInst] != $partition } {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
global_connect
detailed_placement
puts "Partition diodes: $::count"
