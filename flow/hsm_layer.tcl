proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# synthesis
set synth(top) hsm_layer
set synth(design) designs/hsm_layer.json
set synth(blackboxes) {}
set synth(macros) {}
set synth(parameters) {}
set synth(vt) {LVT RVT SLVT}
set synth(corner) SS
set synth(period) 891.07
set synth(planned_cells) 22000
set synth(nonscan_sources) {sync_2ff.sv}

# floorplan: the outline is fixed at RTL freeze, at 58% utilization and 3:2 from the frozen netlist
set floorplan(die) {85.860 57.240}
set floorplan(margin) 1.08
set floorplan(tap_distance) 25
set floorplan(macro_halo) 2
set floorplan(blocks) {}
set floorplan(macros) {}
set floorplan(pin_layers) {M4 M5}

# pin plan: edge, span as fractions of the edge, ports
# links west to east on the south edge, one eighth each
set floorplan(pins) {}
for {set link 0} {$link < 8} {incr link} {
  set ports [concat [bits rx_data [expr {32 * $link}] [expr {32 * $link + 31}]] \
    [bits rx_valid $link $link] [bits rx_header $link $link]]
  lappend floorplan(pins) bottom [expr {$link / 8.0 + 0.01}] [expr {($link + 1) / 8.0 - 0.01}] $ports
}
lappend floorplan(pins) bottom 0.494 0.506 {lnk_clk lnk_rst_n}

# stream, clock, reset, configuration, status and scan at the north edge center
lappend floorplan(pins) top 0.496 0.504 {core_clk}
lappend floorplan(pins) top 0.30 0.495 [concat core_rst_n [bits cfg_link_mask 0 7] [bits stat_sel 0 4] \
  [bits stat_data 0 15]]
lappend floorplan(pins) top 0.505 0.70 [concat hit_valid hit_end [bits hit_data 0 31] scan_en \
  [bits scan_in 0 3] [bits scan_out 0 3]]

# scan: chains of one clock each, numbered in this order
set scan(chains) {lnk_clk 3 core_clk 1}
set scan(first_chain) 0

# power grid: rails on M1 and M2, straps on M5 and M6, pins on M6 for the top
set pdn(pins) M6
set pdn(straps) {
  M5 0.12 0.072 5.4 0.300
  M6 0.288 0.096 5.4 0.513
}
set pdn(connects) {
  M2 M5 {}
  M5 M6 {}
}
set pdn(macro_grids) {}

# placement
set place(density) 0.70
set place(min_layer) M2
set place(max_layer) M6
set place(clock_min_layer) M4
set place(layer_adjustment) 0.25
set place(port_buffer) BUFx4_ASAP7_75t_L
set place(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFLQ* ICG* DHL* DLL* DFFASRHQN*}
set place(setup_moves) {unbuffer,sizeup,swap,vt_swap}

# each link's ingress registers in its own eighth of the core, above its pins; the gaps and the
# northern part stay free for the read side and the merge tree
set place(regions) {}
for {set link 0} {$link < 8} {incr link} {
  lappend place(regions) link$link "link\\\[$link\\\].u_ingress.*" \
    [expr {($link + 0.15) / 8}] 0.0 [expr {($link + 0.85) / 8}] 0.6
}

# clock tree: about 250 ps of insertion on M5 wire, sized for 60 ps of clock slew at TT
set cts(corners) {SS FF}
set cts(wire_layer) M5
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(root_buffer) BUFx16f_ASAP7_75t_L
set cts(cluster_size) 24
set cts(cluster_diameter) 40
set cts(schedule) {}
set cts(setup_margin) 10
set cts(hold_margin) 12
set cts(hold_buffer_percent) 30
set cts(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing, judged at global route before detailed routing starts
set route(congestion_iterations) 50
set route(setup_margin) 20
set route(hold_margin) 10
set route(end_iteration) 64
set route(case_ports) {scan_en}

# routed repair, run only while routed timing misses
set eco(slack_margin) 0
set eco(setup_margin) 5
set eco(hold_margin) 5
# Routed repair leaves out the unbuffer move, as at the top: on the partition with the unmask
# repair it stopped with RSZ-0074 (a placement buffer's global route reached 2 of its 4 loads).
set eco(setup_moves) {sizeup,swap,vt_swap}
# A routed shift pass repairs the scan paths' hold at SS and FF: with the unmask repair, a write
# pointer's synchronizer, which one test clock times in shift, read -0.198 ps of hold at FF.
set eco(passes) {shift}

# finishing
set final(fill_cells) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set final(physical_cells) {FILLER* TAPCELL*}
