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

# A SPEF node is named net:index, which reads as an instance's pin where a net shares
# an instance's name. Such nets are renamed where this script writes the SPEF.
if { [info exists ::env(EXPORT_SPEF)] } {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$block findInst $name] != "NULL" } {
      set new "${name}_net"
      while { [$block findNet $new] != "NULL" } {
        append new _
      }
      $net rename $new
      incr renamed
    }
  }
  puts "EXPORT renamed $renamed nets that shared an instance's name"
}

write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)

# Wires estimated from the placement where the flow extracted none
if { [info exists ::env(EXPORT_SPEF)] } {
  source $::env(EXPORT_RC)
  estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
}

