# clocks
create_clock -name core_clk -period 891.07 [get_ports core_clk]
foreach layer {0 1 2 3} {
  create_clock -name lnk_clk_$layer -period 8316.69 [get_ports lnk_clk_$layer]
}

# cfg_clk is core_clk through the cfg clock gate, high for the first half of every second period
set cfg_gate [get_cells -filter "ref_name =~ ICG*" *u_clock_reset.*]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -master_clock core_clk -edges {1 2 5} \
  [get_pins [get_full_name $cfg_gate]/GCLK]
create_generated_clock -name cfg_clk_out -source [get_pins [get_full_name $cfg_gate]/GCLK] -master_clock cfg_clk \
  -divide_by 1 [get_ports cfg_clk_out]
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

# scan_en is low in mission mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# road requests, west edge
set_input_delay {*}[at_mean_arrival core_clk] -max 579 [get_ports {req_valid[*] req_data[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {req_valid[*] req_data[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 579 [get_ports {req_ready[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {req_ready[*]}]

# hit runs, east edge
set_input_delay {*}[at_mean_arrival core_clk] -max 446 [get_ports {run_ready[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {run_ready[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -max 446 [get_ports {run_valid[*] run_data[*]}]
set_output_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports {run_valid[*] run_data[*]}]

# links, south edge
foreach layer {0 1 2 3} {
  set links [get_ports "rx${layer}_valid[*] rx${layer}_header[*] rx${layer}_data[*]"]
  set_input_delay {*}[at_mean_arrival lnk_clk_$layer] -max 3330 $links
  set_input_delay {*}[at_mean_arrival lnk_clk_$layer] -min 0 $links
}

# AXI4-Lite, against cfg_clk_out at its pin
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid
  axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*]
  axi_rresp[*]}]
set_input_delay -clock cfg_clk_out -max 802 $axi_inputs
set_input_delay -clock cfg_clk_out -min 0 $axi_inputs
set_output_delay -clock cfg_clk_out -max 802 $axi_outputs
set_output_delay -clock cfg_clk_out -min 0 $axi_outputs

# scan ports on the clock of their chain: in each layer chains 0 to 2 hold lnk_clk flops and
# chain 3 core_clk flops; the top's chains 16 to 18 hold core_clk flops and chain 19 cfg_clk flops
foreach layer {0 1 2 3} {
  for {set chain 0} {$chain < 3} {incr chain} {
    set bit [expr {4 * $layer + $chain}]
    set_input_delay {*}[at_mean_arrival lnk_clk_$layer] -max 3300 [get_ports "scan_in[$bit]"]
    set_input_delay {*}[at_mean_arrival lnk_clk_$layer] -min 0 [get_ports "scan_in[$bit]"]
    set_output_delay {*}[at_mean_arrival lnk_clk_$layer] -max 3300 [get_ports "scan_out[$bit]"]
    set_output_delay {*}[at_mean_arrival lnk_clk_$layer] -min 0 [get_ports "scan_out[$bit]"]
  }
}
set core_scan_in [get_ports {scan_in[3] scan_in[7] scan_in[11] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[3] scan_out[7] scan_out[11] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 356 $core_scan_in
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_in
set_output_delay {*}[at_mean_arrival core_clk] -max 356 $core_scan_out
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $core_scan_out
set_input_delay {*}[at_mean_arrival cfg_clk] -max 356 [get_ports {scan_in[19]}]
set_input_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}[at_mean_arrival cfg_clk] -max 356 [get_ports {scan_out[19]}]
set_output_delay {*}[at_mean_arrival cfg_clk] -min 0 [get_ports {scan_out[19]}]
# With scan_en held low every scan flop captures D and none captures SI, where the scan inputs
# end. The kit's scan flops keep one setup check at SI without a condition on SE, which case
# analysis leaves timed, so these setup checks time no capture. The scan inputs keep their delays
# and hold checks here, and their setup is timed in shift mode. Flat timing shows on both levels'
# netlists that every register pin that they reach is an SI pin whose SE is held at 0 in this
# mode (scripts/flat_timing.tcl).
set_false_path -setup -from [get_ports {scan_in[*]}]

# resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
foreach layer {0 1 2 3} {
  set_input_delay -clock lnk_clk_$layer 0 [get_ports lnk_rst_n_$layer]
}
set resets [get_ports {core_rst_n cfg_rst_n lnk_rst_n_*}]
# every reset input is asynchronous and enters only reset synchronizers, here or in a layer, so it is bounded rather than timed
set_max_delay -ignore_clock_latency 891 -from $resets
# an asynchronous input has no hold relation to any clock
set_false_path -hold -from $resets
