# CLOCKS
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_sys -period 40.0 [get_ports clk_sys]
set_clock_uncertainty -setup 1.2 [get_clocks clk_sys]
set_clock_uncertainty -hold 0.05 [get_clocks clk_sys]

create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 1.2 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# MODE
# Scan shift: every scan mux takes its scan input and test_mode opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The resets stay released while the chains shift, since test_mode hands the reset pins straight
# to every flop and a pulse would clear the chains.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_sys_n]
set_case_analysis 1 [get_ports rst_cfg_n]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_sys clk_cfg}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_core_n rst_sys_n rst_cfg_n scan_en test_mode scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {smp_* pulse_trig raw_in_* res_ready ring_in_*}]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK_CORE PORTS
set core [at_mean_arrival clk_core]

# south edge: sample streams and the pulse trigger
set_input_delay {*}$core -max 3.8 [get_ports {smp_* pulse_trig}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_* pulse_trig}]

# west and east edges: pass-through bus between the abutting neighbours
set_input_delay {*}$core -max 3.0 [get_ports {raw_in_data* raw_in_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {raw_in_data* raw_in_valid}]
set_output_delay {*}$core -max 3.0 [get_ports {raw_out_data* raw_out_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {raw_out_data* raw_out_valid}]

# scan chains 0 to 3
set_input_delay {*}$core -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# CLK_SYS PORTS
set sys [at_mean_arrival clk_sys]

# north edge: result words with valid and ready
set_input_delay {*}$sys -max 10.4 [get_ports res_ready]
set_input_delay {*}$sys -min 0.0 [get_ports res_ready]
set_output_delay {*}$sys -max 10.4 [get_ports {res_data* res_first res_valid}]
set_output_delay {*}$sys -min 0.0 [get_ports {res_data* res_first res_valid}]

# scan chain 4
set_input_delay {*}$sys -max 2.0 [get_ports {scan_in[4]}]
set_input_delay {*}$sys -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$sys -max 2.0 [get_ports {scan_out[4]}]
set_output_delay {*}$sys -min 0.0 [get_ports {scan_out[4]}]

# CLK_CFG PORTS
set cfg [at_mean_arrival clk_cfg]

# north edge: register ring, whose path through the nodes must fit the shift period
set_input_delay {*}$cfg -max 15.0 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$cfg -min 0.0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$cfg -max 15.0 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$cfg -min 0.0 [get_ports {ring_out_data* ring_out_valid}]

# scan chain 5
set_input_delay {*}$cfg -max 2.0 [get_ports {scan_in[5]}]
set_input_delay {*}$cfg -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$cfg -max 2.0 [get_ports {scan_out[5]}]
set_output_delay {*}$cfg -min 0.0 [get_ports {scan_out[5]}]

# CLK_CORE AND CLK_SYS CROSSINGS
# Gray pointers, the restart and frame handshakes and the result words cross here. A bound of one
# clk_core period keeps the bits of a pointer within one receiving cycle of each other.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_sys]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_sys] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_sys] ;# the clocks are asynchronous
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks clk_core] ;# the clocks are asynchronous

# CLK_CORE AND CLK_CFG CROSSINGS
# Commit and status handshakes and their held data cross here, with the same bound.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core] ;# the clocks are asynchronous
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg] ;# the clocks are asynchronous
