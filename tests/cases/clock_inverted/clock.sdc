create_clock -name clk_core -period 8.333 [get_ports clk_core]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core d}]
set_input_delay -clock clk_core 0.5 [get_ports d]
set_output_delay -clock clk_core 0.5 [get_ports {early_q late_q}]
