set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set work build/docs
file mkdir $work

# One read port of each macro straight into a capture flop, as the wrappers place them.
set netlist [open $work/sram_read.v w]
puts $netlist "module sram_read(clk_core, q);"
puts $netlist "  input clk_core;"
puts $netlist "  output \[1:0\] q;"
set index 0
foreach macro $macros {
  puts $netlist "  wire \[63:0\] dout$index;"
  puts $netlist "  $macro u_macro$index (.A_CLK(clk_core), .A_DOUT(dout$index));"
  puts $netlist "  sg13g2_dfrbpq_1 u_capture$index (.CLK(clk_core), .D(dout$index\[0\]), .RESET_B(1'b1), .Q(q\[$index\]));"
  incr index
}
puts $netlist "endmodule"
close $netlist

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $work/sram_read.v
link_design sram_read

# SLOW CORNER WITH OCV
# The clock slew is a typical tree leaf's, and 6 fF is the flop pin with a short wire.
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_transition 0.15 [get_clocks clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_propagated_clock [get_clocks clk_core]
set_load 0.006 [get_nets {dout0[0] dout1[0]}]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

foreach index {0 1} {
  report_checks -to u_capture$index/D -digits 3
}
