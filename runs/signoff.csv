name,figure,value
hsm_layer,bench_event_cycles,1048
hsm_layer,cell_area_um2,3022.52
hsm_layer,core_area_um2,4610.2
hsm_layer,die_area_um2,4914.63
hsm_layer,excepted_endpoints,712
hsm_layer,exceptions,12
hsm_layer,hold_slack_ns,0.004788
hsm_layer,max_delays_ns,0.891
hsm_layer,period_ns,0.89107
hsm_layer,power_mw,2.99253
hsm_layer,setup_slack_ns,0.008145
hsm_layer,synth_cells,17922
hsm_layer,timed_endpoints,14056
hsm_layer,wire_length_um,128425
