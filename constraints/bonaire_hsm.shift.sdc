# one test clock on core_clk and every lnk_clk port
create_clock -name test_clk -period 5000 [get_ports {core_clk lnk_clk_0 lnk_clk_1 lnk_clk_2 lnk_clk_3}]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# macros have a typical view only
set macros [get_lib_cells {*/fakeram7_256x32 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# shift; scan_en also holds the cfg clock gate open
set_case_analysis 1 [get_ports scan_en]

# cfg_clk_out forwards the test clock through the open gate, as it forwards cfg_clk in func, so
# the port is a clock output in both modes and never a data output of the test clock
set cfg_gate [get_cells -filter "ref_name =~ ICG*" *u_clock_reset.*]
create_generated_clock -name cfg_clk_out -source [get_pins [get_full_name $cfg_gate]/GCLK] -master_clock test_clk \
  -divide_by 1 [get_ports cfg_clk_out]

# Functional inputs are held low by the chip for the whole shift, as in the shift testbench, so they
# launch no transition; timed against the test clock, they only put hold buffers on mission paths.
set held_inputs [get_ports {req_valid[*] req_data[*] run_ready[*] rx*_valid[*] rx*_header[*] rx*_data[*] axi_awvalid
  axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set_case_analysis 0 $held_inputs

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# scan chains
set_input_delay {*}[at_mean_arrival test_clk] -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}[at_mean_arrival test_clk] -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}[at_mean_arrival test_clk] -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}[at_mean_arrival test_clk] -min 0 [get_ports {scan_out[*]}]

# functional outputs
set held_outputs [get_ports {req_ready[*] run_valid[*] run_data[*] axi_awready axi_wready axi_bvalid axi_bresp[*]
  axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_output_delay {*}[at_mean_arrival test_clk] -max 2000 $held_outputs
set_output_delay {*}[at_mean_arrival test_clk] -min 0 $held_outputs

# resets
set resets [get_ports {core_rst_n cfg_rst_n lnk_rst_n_*}]
set_input_delay -clock test_clk 0 $resets
# the resets stay asynchronous in shift and enter only reset synchronizers, so they are bounded rather than timed
set_max_delay -ignore_clock_latency 891 -from $resets
# an asynchronous input has no hold relation to the test clock
set_false_path -hold -from $resets
