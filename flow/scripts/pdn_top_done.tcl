# Open TopMetal1 over the partitions again for the top's crossing wires.
set block [ord::get_db_block]
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $top_metal1 } {
    odb::dbObstruction_destroy $obstruction
  }
}
