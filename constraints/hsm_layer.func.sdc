# clocks
create_clock -name core_clk -period 891.07 [get_ports core_clk]
create_clock -name lnk_clk -period 8316.69 [get_ports lnk_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is low in mission mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# links, counted from the lnk_clk pin so that their hold is met inside: the top's 3330 ps,
# 50 ps for its port buffer and wire, and 250 ps of planned lnk_clk insertion in the partition
set link_inputs [get_ports {rx_valid[*] rx_header[*] rx_data[*]}]
set_input_delay -clock lnk_clk -max 3630 $link_inputs
set_input_delay -clock lnk_clk -min 0 $link_inputs

# reset, configuration and status, from and to the north center of the top: up to 260 um of
# buffered wire (about 130 ps at SS), 60 ps in the top's register and 100 ps of skew across the
# hierarchy, rounded up to 40% of the period
set north_inputs [get_ports {core_rst_n cfg_link_mask[*] stat_sel[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 356 $north_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $north_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 356 [get_ports {stat_data[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {stat_data[*]}]

# merged stream, into the top's register right above the north edge: wire and setup (about 60 ps)
# and 100 ps of skew across the hierarchy, rounded up to 30% of the period
set stream_outputs [get_ports {hit_valid hit_end hit_data[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 267 $stream_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $stream_outputs

# scan ports on the clock of their chain: chains 0 to 2 hold lnk_clk flops, chain 3 core_clk flops
set_input_delay {*}[at_mean_arrival lnk_clk] -max 3300 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}[at_mean_arrival lnk_clk] -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}[at_mean_arrival lnk_clk] -max 3300 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}[at_mean_arrival lnk_clk] -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 356 [get_ports {scan_in[3]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 356 [get_ports {scan_out[3]}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {scan_out[3]}]

# link reset
set_input_delay -clock lnk_clk 0 [get_ports lnk_rst_n]
# lnk_rst_n is asynchronous and enters only the two reset synchronizers, so it is bounded rather than timed to a clock
set_max_delay -ignore_clock_latency 891 -from [get_ports lnk_rst_n]
# an asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports lnk_rst_n]

# ingress FIFO crossings
set core_first_stages [get_pins {*.u_write_sync.meta*/D *.u_write_reset_sync.meta*/D}]
set link_first_stages [get_pins {*.u_read_sync.meta*/D *.u_core_hold_sync.meta*/D *.u_read_reset_sync.meta*/D}]
# Gray write pointers and the write-side reset flag enter two-flop synchronizers on core_clk; bounded to one core period
set_max_delay -ignore_clock_latency 891 -from [get_clocks lnk_clk] -to $core_first_stages
# the synchronizers take any phase, so no hold relation exists across the crossing
set_false_path -hold -from [get_clocks lnk_clk] -to $core_first_stages
# Gray read pointers and the core-side reset handshake enter two-flop synchronizers on lnk_clk; bounded to one core period
set_max_delay -ignore_clock_latency 891 -from [get_clocks core_clk] -to $link_first_stages
# the synchronizers take any phase, so no hold relation exists across the crossing
set_false_path -hold -from [get_clocks core_clk] -to $link_first_stages
# FIFO words are read on core_clk only after their synchronized write pointer shows them, so the path is bounded, not timed
set_max_delay -ignore_clock_latency 891 -from [get_cells *.u_ingress.memory*] -to [get_clocks core_clk]
# the entry is stable for two core cycles or more before it is read, so no hold relation exists
set_false_path -hold -from [get_cells *.u_ingress.memory*] -to [get_clocks core_clk]
