# one test clock on both clock ports
create_clock -name test_clk -period 5000 [get_ports {core_clk lnk_clk}]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift: scan_en is held high
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# scan chains
set_input_delay {*}[at_mean_arrival test_clk] -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival test_clk] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival test_clk] -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival test_clk] -min 0 [get_ports {scan_out[*]}]

# functional ports, held by the tester while shifting
set held_inputs [get_ports {rx_valid[*] rx_header[*] rx_data[*] core_rst_n cfg_link_mask[*] stat_sel[*]}]
set held_outputs [get_ports {hit_valid hit_end hit_data[*] stat_data[*]}]
set_input_delay {*}[at_mean_arrival test_clk] -max 2000 $held_inputs
set_input_delay {*}[at_mean_arrival test_clk] -min 0 $held_inputs
set_output_delay {*}[at_mean_arrival test_clk] -max 2000 $held_outputs
set_output_delay {*}[at_mean_arrival test_clk] -min 0 $held_outputs

# link reset
set_input_delay -clock test_clk 0 [get_ports lnk_rst_n]
# lnk_rst_n stays asynchronous in shift and enters only the two reset synchronizers, so it is bounded rather than timed
set_max_delay -ignore_clock_latency 891 -from [get_ports lnk_rst_n]
# an asynchronous input has no hold relation to the test clock
set_false_path -hold -from [get_ports lnk_rst_n]
