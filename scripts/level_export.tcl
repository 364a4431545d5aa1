foreach lef $::env(EXPORT_LEFS) {
  read_lef $lef
}
foreach liberty $::env(EXPORT_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(EXPORT_DEF)
set block [ord::get_db_block]
if { [$block getName] != $::env(EXPORT_TOP) } {
  error "the DEF holds [$block getName], not $::env(EXPORT_TOP)"
}

# Cells without signal pins (taps, fill) stay out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { !$signals } {
    lappend physical [$master getName]
  }
}

write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)

# Wires estimated from the placement where the flow extracted none
if { [info exists ::env(EXPORT_SPEF)] } {
  source $::env(EXPORT_RC)
  estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
}

