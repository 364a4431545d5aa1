source [file join [file dirname [info script]] route_layers.tcl]
source [file join [file dirname [info script]] floorplan_util.tcl]

# EDGE DIODES
# The top reads the partition as an abstract without antenna values, so its
# router cannot protect the gates behind the partition's inputs from the top's
# wires. Each input net gets a diode inside the edge, next to its pin.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diodes 0
foreach bterm [lsort -command compare_names [$block getBTerms]] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [llength [$net getITerms]] == 0 } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$diode getHeight])}]
  set inst [odb::dbInst_create $block $diode "edge_diode_$diodes"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr diodes
}
global_connect
detailed_placement
puts "Edge diodes: $diodes inputs"
