foreach liberty $::env(LEVEL_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(LEVEL_NETLIST)
link_design $::env(LEVEL_TOP)
read_spef $::env(LEVEL_SPEF)

# Sign-off times the level on its built tree, each partition by its Liberty.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
