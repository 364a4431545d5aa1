foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# The top's SPEF first, then each partition copy's under its instance
foreach { path spef } $::env(FLAT_SPEF) {
  if { $path == "" } {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Port budgets count from the registers' mean clock arrival once the tree is built.
# Before that, clocks stay ideal.
set ::clock_tree_built $::env(FLAT_TREE)
read_sdc $::env(FLAT_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}
