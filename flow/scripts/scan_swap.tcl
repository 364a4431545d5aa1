source [file join [file dirname [info script]] scan_cells.tcl]

# Each flop with a scan twin is rebuilt as the twin under its own name, since the
# router cannot swap masters whose pin counts differ. Scan enable joins at once,
# scan data when the chains are stitched after the first placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin_master [$inst getMaster]]
  if { $twin == "" } {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![$iterm isSpecial] } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  $inst rename "${name}.unscanned"
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach { pin net } $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  $scan_flop setPlacementStatus $status
  if { $group != "NULL" } {
    $group addInst $scan_flop
  }
  incr swapped
}
puts "Scan: $swapped flops replaced by scan flops"
