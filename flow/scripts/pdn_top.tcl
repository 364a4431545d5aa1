# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# TopMetal2 is the top's own: its straps run east to west over the whole die and
# are the supply pins. TopMetal1 straps feed the rails in the strips and channels.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.4 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 8.0 -pitch 60.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# A partition's supply pins are its own TopMetal1 straps: the top joins them
# where its TopMetal2 straps cross, and lays nothing of its own over them.
define_pdn_grid -name partition -macro -cells rxbf_quad -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# The abstract shows only pins on TopMetal1, which the grid would lay its own
# straps across. TopMetal1 is closed over each partition while the grid is
# built, and opened again for signals once it stands.
set block [ord::get_db_block]
set top_metal1 [[[ord::get_db] getTech] findLayer TopMetal1]
set ::partition_closures {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "rxbf_quad" } {
    set box [$inst getBBox]
    lappend ::partition_closures [odb::dbObstruction_create $block $top_metal1 \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# SRAM GRID
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
