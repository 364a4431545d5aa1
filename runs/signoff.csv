name,figure,value
rxbf_quad,cell_area_um2,530367
rxbf_quad,core_area_um2,1.75347e+06
rxbf_quad,die_area_um2,1.79475e+06
rxbf_quad,excepted_endpoints,994
rxbf_quad,exceptions,20
rxbf_quad,hold_slack_ns,0.109709
rxbf_quad,max_delays_ns,10
rxbf_quad,period_ns,8.333
rxbf_quad,power_mw,8.92647
rxbf_quad,setup_slack_ns,0.736105
rxbf_quad,synth_cells,23906
rxbf_quad,timed_endpoints,19774
rxbf_quad,wire_length_um,1.32257e+06
