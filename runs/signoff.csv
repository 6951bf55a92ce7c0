name,figure,value
bonaire_hsm,bench_event_cycles,1048
bonaire_hsm,cell_area_um2,5370.32
bonaire_hsm,core_area_um2,43533.5
bonaire_hsm,die_area_um2,44600.2
bonaire_hsm,excepted_endpoints,44
bonaire_hsm,exceptions,8
bonaire_hsm,hold_slack_ns,0.010036
bonaire_hsm,max_delays_ns,0.891
bonaire_hsm,period_ns,0.89107
bonaire_hsm,power_mw,136.713
bonaire_hsm,setup_slack_ns,0.010246
bonaire_hsm,synth_cells,30685
bonaire_hsm,timed_endpoints,25951
bonaire_hsm,wire_length_um,291148
bonaire_hsm-eco1,bench_event_cycles,1048
bonaire_hsm-eco1,cell_area_um2,5030.86
bonaire_hsm-eco1,core_area_um2,43533.5
bonaire_hsm-eco1,die_area_um2,44600.2
bonaire_hsm-eco1,excepted_endpoints,24
bonaire_hsm-eco1,exceptions,7
bonaire_hsm-eco1,hold_slack_ns,0.008983
bonaire_hsm-eco1,max_delays_ns,0.891
bonaire_hsm-eco1,period_ns,0.89107
bonaire_hsm-eco1,power_mw,135.858
bonaire_hsm-eco1,setup_slack_ns,0.000656
bonaire_hsm-eco1,synth_cells,28399
bonaire_hsm-eco1,timed_endpoints,24723
bonaire_hsm-eco1,wire_length_um,282883
hsm_layer,bench_event_cycles,1048
hsm_layer,cell_area_um2,3030.34
hsm_layer,core_area_um2,4610.2
hsm_layer,die_area_um2,4914.63
hsm_layer,excepted_endpoints,712
hsm_layer,exceptions,12
hsm_layer,hold_slack_ns,0.005811
hsm_layer,max_delays_ns,0.891
hsm_layer,period_ns,0.89107
hsm_layer,power_mw,2.9937
hsm_layer,setup_slack_ns,0.005409
hsm_layer,synth_cells,17974
hsm_layer,timed_endpoints,14092
hsm_layer,wire_length_um,130624
