# CLOCKS
create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_cfg -period 100.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 3.0 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# MODE
# Functional mode: scan muxes pass the functional data, and clock gates and reset synchronizers act.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_cfg}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_core_n rst_cfg_n quad_id* scan_en test_mode scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {smp_* rec_start rep_* cg_* ring_in_*}]
set_load 0.02 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK_CORE PORTS
set core [at_mean_arrival clk_core]

# south edge: stream beats from the top's south strip
set_input_delay {*}$core -max 2.5 [get_ports {smp_data* smp_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_data* smp_valid}]

# east edge: commands and gate enables, one register per partition beside its clock pin
set_input_delay {*}$core -max 1.5 [get_ports {rec_start rep_* cg_*}]
set_input_delay {*}$core -min 0.0 [get_ports {rec_start rep_* cg_*}]

# north edge: partial beams to the top's alignment registers
set_output_delay {*}$core -max 3.0 [get_ports {psum_data* psum_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {psum_data* psum_valid}]

# scan chains 0 to 2
set_input_delay {*}$core -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

# CLK_CFG PORTS
set cfg [at_mean_arrival clk_cfg]

# east edge: register ring hops to the neighbouring nodes
set_input_delay {*}$cfg -max 30.0 [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$cfg -min 0.0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$cfg -max 30.0 [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$cfg -min 0.0 [get_ports {ring_out_data* ring_out_valid}]

# scan chain 3
set_input_delay {*}$cfg -max 2.0 [get_ports {scan_in[3]}]
set_input_delay {*}$cfg -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$cfg -max 2.0 [get_ports {scan_out[3]}]
set_output_delay {*}$cfg -min 0.0 [get_ports {scan_out[3]}]

# ASYNCHRONOUS INPUTS
# In functional mode each reset reaches only the clear pins of its own synchronizer, so it is
# bounded rather than timed. The bound is the partition's share of the wire from the top's pin.
set_max_delay 2.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}] ;# assertion is asynchronous, no hold relation

# quad_id is tied at the top and never changes, so it is bounded only to keep its wires short.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports quad_id*]
set_false_path -hold -from [get_ports quad_id*] ;# a tied input has no hold relation

# CLK_CORE AND CLK_CFG CROSSINGS
# Commit and status handshakes and their held data cross here. A bound of one clk_core period keeps
# the bits of a held word within one receiving cycle of each other.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core] ;# the clocks are asynchronous
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg] ;# the clocks are asynchronous
