foreach liberty $::env(MODEL_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(MODEL_WRAPPER)
link_design $::env(MODEL_TOP)
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
