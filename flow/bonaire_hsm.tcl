proc bits {name low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# synthesis
set synth(top) bonaire_hsm
set synth(design) design.json
set synth(blackboxes) {hsm_layer}
set synth(macros) {fakeram7_256x32 fakeregfile_32x46}
set synth(parameters) {}
set synth(vt) {LVT RVT SLVT}
set synth(corner) SS
set synth(period) 891.07
# the top's own cells as planned from the run (specification, section Levels; 13,000 in the first plan)
set synth(planned_cells) 27000
set synth(nonscan_sources) {sync_2ff.sv}
# Arrays are mapped to one register per element before generic synthesis (flow/scripts/synth.tcl),
# so that each flop keeps its element's name. Left to synthesis, the hit stores' 4-entry order
# queues and the request queues' tag records became memories whose words were merged into wide
# ports, and their flops came out as order_tag[0][15] for order_tag[3][7]; with 20 flops that
# kept no name at all, sign-off's register comparison found no partner for 232 registers of the
# RTL on repair-r5. The partition's synthesis gives the same flop names either way and is left
# as laid out.
set synth(arrays_as_flops) 1

# floorplan, derived from the partition's fixed outline; its views must agree with it
set partition {85.860 57.240}
set partition_lef build/hsm_layer/views/hsm_layer.lef
if {[file exists $partition_lef]} {
  set handle [open $partition_lef]
  regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} [read $handle] -> width height
  close $handle
  if {abs($width - [lindex $partition 0]) > 0.001 || abs($height - [lindex $partition 1]) > 0.001} {
    error "settings: the partition's view is $width x $height um, its outline is fixed at $partition"
  }
}
lassign $partition partition_width partition_height

proc snap {value grid} {
  return [format %.3f [expr {round($value / $grid) * $grid}]]
}

set floorplan(utilization) {}
set floorplan(aspect) {}
set floorplan(margin) 1.08
set floorplan(tap_distance) 25
set floorplan(macro_halo) 1.08
set floorplan(blocks) {hsm_layer build/hsm_layer/views}
set floorplan(pin_layers) {M4 M5}

# partitions in a row along the south edge, over a strip of rows for the link port buffers
set channel 10.0
set strip 4.32
set partition_y [expr {$floorplan(margin) + $strip + $floorplan(macro_halo)}]
set partition_top [expr {$partition_y + $partition_height}]
set partition_x {}
for {set layer 0} {$layer < 4} {incr layer} {
  lappend partition_x [snap [expr {$floorplan(margin) + $floorplan(macro_halo) + $layer * ($partition_width + $channel)}] 0.432]
}
set die_width [snap [expr {[lindex $partition_x 3] + $partition_width + $floorplan(macro_halo) + $floorplan(margin)}] 0.432]

# Hit stores above each partition, pins facing the join engine between them, in the row that
# the snap of the partition's top plus 8.64 um to 2.16 um gives (73.44 um). The hit stores set the
# die's height: their top, halo and margin, and one row to the 0.27 um row grid (117.99 um).
set ram_width 8.36
set ram_height 42.0
set join_width 30.24
set ram_y [snap [expr {$partition_top + 8.64}] 2.16]
set die_height [snap [expr {$ram_y + $ram_height + $floorplan(macro_halo) + $floorplan(margin) + 0.27}] 0.27]
set floorplan(die) [list $die_width $die_height]

# Each edge's four FIFOs stand as a block of two columns by two rows inside the hit-store band,
# bottom row level with the hit stores: layer 0 outer and layer 1 inner in the bottom row, layers 2
# and 3 above them. The west block is mirrored (MY), so that both columns' pins face east; the
# east block is not (R0), pins facing west. The outer column's pins face a channel of their own,
# which also carries their signals past the inner column (specification, section Top floorplan).
set fifo_width 6.08
set fifo_height 16.8
set fifo_pitch 19.44
set fifo_channel 6.016
set fifo_y $ram_y
set west_x [list [expr {$floorplan(margin) + $floorplan(macro_halo)}] \
  [format %.3f [expr {$floorplan(margin) + $floorplan(macro_halo) + $fifo_width + $fifo_channel}]]]
set east_x [list [format %.3f [expr {$die_width - $floorplan(margin) - $floorplan(macro_halo) - $fifo_width}]] \
  [format %.3f [expr {$die_width - $floorplan(margin) - $floorplan(macro_halo) - 2 * $fifo_width - $fifo_channel}]]]
# layer: column (0 outer, 1 inner) and row (0 bottom, 1 top)
proc fifo_slot {layer} {
  return [list [expr {$layer % 2}] [expr {$layer / 2}]]
}

# Layer 0's and layer 3's hit-store pairs, and the join engines between them, move inward by this
# much, staying over their partitions, so that about 13 um of rows lie between the inner FIFO
# column's pin face and the next hit store (finding A1 of the design review).
set ram_shift 12.096

set floorplan(macros) {}
for {set layer 0} {$layer < 4} {incr layer} {
  set x [lindex $partition_x $layer]
  set center [expr {$x + $partition_width / 2}]
  if {$layer == 0} {
    set center [expr {$center + $ram_shift}]
  } elseif {$layer == 3} {
    set center [expr {$center - $ram_shift}]
  }
  lappend floorplan(macros) hsm_layer u_layer$layer $x $partition_y R0
  lappend floorplan(macros) fakeram7_256x32 u_hit_store$layer.u_buffer0.* \
    [snap [expr {$center - $join_width / 2 - $ram_width}] 0.432] $ram_y MY
  lappend floorplan(macros) fakeram7_256x32 u_hit_store$layer.u_buffer1.* \
    [snap [expr {$center + $join_width / 2}] 0.432] $ram_y R0
  lassign [fifo_slot $layer] column row
  set y [format %.3f [expr {$fifo_y + $row * $fifo_pitch}]]
  lappend floorplan(macros) fakeregfile_32x46 u_request_queue$layer.* [lindex $west_x $column] $y MY
  lappend floorplan(macros) fakeregfile_32x46 u_result_queue$layer.* [lindex $east_x $column] $y R0
}

# pin plan: edge, span as fractions of the edge, ports. The request and result ports of the two
# FIFOs of a block row share the span of that row.
set floorplan(pins) {}
for {set row 0} {$row < 2} {incr row} {
  set y [expr {$fifo_y + $row * $fifo_pitch}]
  set low [expr {$y / $die_height}]
  set high [expr {($y + $fifo_height) / $die_height}]
  set request {}
  set result {}
  for {set layer 0} {$layer < 4} {incr layer} {
    if {[lindex [fifo_slot $layer] 1] != $row} continue
    set first [expr {32 * $layer}]
    lappend request req_valid\[$layer\] req_ready\[$layer\] {*}[bits req_data $first [expr {$first + 31}]]
    set first [expr {46 * $layer}]
    lappend result run_valid\[$layer\] run_ready\[$layer\] {*}[bits run_data $first [expr {$first + 45}]]
  }
  lappend floorplan(pins) left $low $high $request right $low $high $result
}
for {set layer 0} {$layer < 4} {incr layer} {
  # links under their partition, as at the partition's own south edge
  set x [lindex $partition_x $layer]
  for {set link 0} {$link < 8} {incr link} {
    set ports [concat [bits rx${layer}_data [expr {32 * $link}] [expr {32 * $link + 31}]] \
      [bits rx${layer}_valid $link $link] [bits rx${layer}_header $link $link]]
    set low [expr {($x + $partition_width * ($link / 8.0 + 0.01)) / $die_width}]
    set high [expr {($x + $partition_width * (($link + 1) / 8.0 - 0.01)) / $die_width}]
    lappend floorplan(pins) bottom $low $high $ports
  }
  set low [expr {($x + $partition_width * 0.494) / $die_width}]
  set high [expr {($x + $partition_width * 0.506) / $die_width}]
  lappend floorplan(pins) bottom $low $high [list lnk_clk_$layer lnk_rst_n_$layer]
}

# clock, resets, AXI4-Lite and scan at the north edge center
set axi_ports [concat axi_awvalid axi_awready [bits axi_awaddr 0 11] axi_wvalid axi_wready [bits axi_wdata 0 31] \
  [bits axi_wstrb 0 3] axi_bvalid axi_bready [bits axi_bresp 0 1] axi_arvalid axi_arready [bits axi_araddr 0 11] \
  axi_rvalid axi_rready [bits axi_rdata 0 31] [bits axi_rresp 0 1]]
lappend floorplan(pins) top 0.497 0.503 {core_clk}
lappend floorplan(pins) top 0.40 0.495 $axi_ports
lappend floorplan(pins) top 0.505 0.58 [concat cfg_clk_out core_rst_n cfg_rst_n scan_en [bits scan_in 0 19] \
  [bits scan_out 0 19]]

# scan: the top's own chains, numbered from 16
set scan(chains) {core_clk 3 cfg_clk 1}
set scan(first_chain) 16
set scan(after_port_buffer) 1

# power grid: rails on M1 and M2, straps up to M9, joined to the partitions' M6 pins by M7. M9
# at the pitch of M8, 10.8 um: at 21.6 um, the inner FIFO columns of release 1.2's blocks stood
# 9 to 12 um from the nearest M9 strap of their rail, and their current crossed that on M8
# (0.401 ohm a square in sign-off), 2.43% of drop on VDD and 2.49% on VSS (route-r8). At
# 10.8 um a VDD and a VSS strap cross every FIFO column.
set pdn(pins) M9
set pdn(straps) {
  M5 0.12 0.072 5.4 0.300
  M6 0.288 0.096 5.4 0.513
  M7 0.544 0.096 10.8 2.0
  M8 1.6 0.4 10.8 4.0
  M9 1.6 0.4 10.8 4.0
}
set pdn(connects) {
  M2 M5 {}
  M5 M6 {}
  M6 M7 0.078
  M7 M8 {}
  M8 M9 0.114
}

# Each FIFO draws about 8.8 mA from 6 x 17 um. Fed through the core straps alone, the FIFO
# columns dropped 7%, so the macros get straps of their own on M5 to M7. The FIFOs take no halo,
# so that the single row between two stacked FIFOs keeps the core straps.
# The partitions' and hit stores' grid halo is 0.9 um, inside their 1.08 um placement halo:
# at 1.08 the core's M5 straps stopped one rail short of the first row beyond the halo, whose
# outer rail was then fed only along M2 (2.57% static drop at a cell at the die's west edge).
# The hit stores' top halo reaches past the core's edge: with 0.9 um there, the 0.57 um strip
# left between the halo and the core's top edge held no M7 strap, and pdngen stopped on it
# (PDN-0179, first floorplan of release 1.2); the row there takes its supply from the rails.
set pdn(macro_grids) {
  partitions hsm_layer 0.9 {M6 M7}
  fifos fakeregfile_32x46 0 {M4 M5 M5 M6 M6 M7 M7 M8}
  rams fakeram7_256x32 {0.9 0.9 0.9 1.6} {M4 M5 M5 M6 M6 M7 M7 M8}
}
set pdn(macro_straps,fifos) {
  M5 0.12 0.072 1.08 0.6
  M6 0.288 0.096 2.16 0.5
  M7 0.544 0.096 2.16 0.6
}
set pdn(macro_straps,rams) {
  M5 0.12 0.072 2.16 0.6
  M6 0.288 0.096 2.16 0.5
  M7 0.544 0.096 5.4 0.6
}

# placement
set place(density) 0.65
# long hauls, such as the configuration nets from the north center to the far partitions, get a
# repeater every 100 um; unrepeated, two reached 0.33 ns of slew at SS after routing (route-r3)
set place(max_wire_length) 100
set place(min_layer) M2
set place(max_layer) M7
set place(clock_min_layer) M4
set place(layer_adjustment) 0.25
set place(port_buffer) BUFx4_ASAP7_75t_L
set place(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4* DFFLQ* ICG* DHL* DLL* DFFASRHQN*}
set place(setup_moves) {unbuffer,sizeup,swap,vt_swap}
set place(regions) {}

# clock tree: about 500 ps to the registers on M5 wire; macros, partitions and the forwarded
# clock are hung back on the built tree at the offsets of the skew schedule
set cts(corners) {SS FF}
set cts(wire_layer) M5
set cts(buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts(root_buffer) BUFx16f_ASAP7_75t_L
# A BUFx8 leaf with 24 register pins inside 50 um of half perimeter stayed under 40 ps of slew at
# TT after routing, and one spread over 69 um reached 84 ps against the limit of 60 (route-r3).
set cts(cluster_size) 24
set cts(cluster_diameter) 25
set cts(schedule) constraints/skew_schedule.tsv
set cts(offset_buffer) BUFx8_ASAP7_75t_L
set cts(offset_repeater) BUFx12f_ASAP7_75t_L
set cts(offset_segment) 100
set cts(offset_stub) 20
set cts(offset_allowance) 25
set cts(offset_wire_delay) 0.5
set cts(delayed_clocks) {core_clk}
set cts(tree_delay) 70
set cts(tree_delay_buffer) BUFx12f_ASAP7_75t_L
set cts(offset_trials) 5
set cts(offset_tolerance) 8
set cts(offset_passes) 1
set cts(offset_masters) {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts(setup_margin) 10
set cts(hold_margin) 12
set cts(hold_buffer_percent) 30
set cts(hold_skip_clocks) {cfg_clk cfg_clk_out}
set cts(hold_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# trims of the scheduled pins on the global route and on the routed database, at SS and FF
set cts(trim_tolerance) 5
set cts(trim_depth) 3
# 60 ps at TT; the leaf that read 83.8 ps at TT read 93.1 ps at SS (route-r3)
set cts(trim_leaf_slew) 62
set cts(trim_delay_cells) {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L}
# A chain is moved to another tree net within this radius (um) where sizing cannot reach its
# offset on the routed database: result FIFO 2's read clock stayed 19.5 ps late with its buffers
# at their fastest (release-r2).
set trim(retap_radius) 30
set trim(retap_trials) 6
# A leaf over the slew limit whose pins spread over more than this (um of half perimeter) is split
# rather than given a larger driver: a BUFx8 leaf within 50 um stayed under 40 ps at TT, one over
# 69 um reached 84 ps (route-r3), and a BUFx16f leaf over 96 um read 78.0 ps (route-r8).
set trim(split_span) 60
# A change to a chain moves its pin at FF by about this share of its move at SS: the ratio of a
# buffer's delay at FF to its delay at SS, which the plan takes for the pins that carry no wire
# of their own branch (specification, section Clock tree).
set trim(ff_ratio) 0.6
# A closing trim runs in rounds (flow/scripts/trim_rounds.sh), each measured at SS and FF on the
# extraction of its input. A round changes nothing once no pin is further off than trim(accept)
# ps, which leaves 5 ps of the 15 ps target to the passes after the trims (repair-r7: 1.5 to
# 1.9 ps at SS from the second closing trim to the final files), and otherwise sizes the chains of
# the pins further off. The best-measured database after at most trim(rounds) rounds goes on.
set trim(accept) 10
set trim(rounds) 4

# routing, judged at global route before detailed routing starts
set route(congestion_iterations) 50
set route(setup_margin) 20
set route(hold_margin) 10
set route(end_iteration) 64
set route(slew_margin) 10
set route(case_ports) {scan_en}

# Routed repair leaves out the unbuffer move, in which repair_timing crashed on the first routed top.
# The routed repair and the mission passes at SS repair setup once it is under 10 ps, to 15 ps:
# route-r8 read +2.0 ps at SS after routing and +0.6 ps after the first closing trim, which a
# zero threshold left alone, and the shift passes' hold buffers and the routing of later repairs
# then took it to -0.8 and -3.6 ps (its last mission passes repairing from below zero).
set eco(slack_margin) 10
set eco(setup_margin) 15
set eco(setup_moves) {sizeup,swap,vt_swap}
# sign-off's own extraction read a shift hold path 2.8 ps worse than the flow's at FF (route-r3)
set eco(hold_margin) 10
set eco(slew_margin) 10
# the heads of the core_clk chains: the top's chains 16 to 19 and each partition's chain 3, for the
# routed shift pass (eco(passes) shift), which the top does not run; see close(scan_in_margin)
set eco(scan_in_margin) {{scan_in[3] scan_in[7] scan_in[11] scan_in[15] scan_in[16] scan_in[17] scan_in[18]
  scan_in[19]} 150}

# The routed repair runs its mission pass alone (two corners, after the routed trim). Its hold pass
# at FF and its shift passes (eco(passes) hold and shift) are left to the closing passes, which
# repair the same paths one corner a session on a new extraction, and in shift with the clock
# gates that scan_en holds open passing the test clock, which the routed shift pass did not see.
set eco(passes) {}
# the routed repair's mission pass, one corner a session
set eco(corners) {SS FF}

# Closing passes after the routed repair (flow/scripts/close.tcl), each in a session of its own
# on a new extraction: the scheduled pins trimmed twice more, the second time on the routing of
# the first, since a trim's figures come from the parasitics before its changed nets are routed
# again (route-r8: result FIFO 2's read clock, -5.9 ps off plan after the first closing trim in
# its view, was 39 ps earlier once routed), and since the routed trim's figures come
# from the parasitics before its nets are routed again (request FIFO 0 read 0.8 ps off plan there
# and 37.1 ps once routed, route-r4); setup at SS and hold at SS and FF in mission mode, and hold
# at every corner in shift mode, one corner loaded; and hold at SS in shift mode once more, on the
# routing of the first, since the chain heads' hold repair at SS is the largest and the routing
# moves it (route-r6: close 7 left +16.0 ps in its view and the routed result read -10.9 ps
# there); then mission mode at SS once more, since the shift passes' hold buffers lengthen mission
# paths at SS (route-r8: +0.6 ps after close 2 and -0.8 ps after close 7, in the final report).
# After the trims, a skew pass clocks later the registers that miss setup at SS where their own
# output paths have slack to give (close(skew_*) below), ahead of every hold pass. In route-r10
# the worst path, request queue 2's group tag to its read pointer, was captured by a west-edge
# leaf about 80 ps before the leaf that launched it; the mission passes at SS took it from -17.1
# to -5.1 ps in their own view, and the final report read -14.6 ps.
# Passes that changed nothing in both route-r7 and release-r3 are left out: slew
# at FF and mission mode at TT. A pass that finds nothing writes its input unchanged, so the
# database is the same without them.
set close(passes) {trim trim skew:SS func:SS func:FF shift:SS shift:TT shift:FF shift:SS func:SS func:SS}
# Useful skew at the registers (flow/scripts/useful_skew.tcl), in the skew passes at SS: a register
# under this setup slack (ps) at its data input is clocked later by a buffer of its own where its
# output paths keep close(skew_launch_margin) and its hold at SS keeps close(skew_hold_floor). On
# route-r10 the 11 registers under +5 ps at SS were read pointers of request queues 2 and 3, the
# tag error flags and two queue heads, clocked by west-edge leaves that arrive up to 80 ps before
# the leaves that launch their paths; their output paths had 44 to 473 ps of slack and their hold
# was 72.9 to 118.7 ps at SS and 32.4 to 57.6 ps at FF. Hold at FF lay 39 to 41 ps under hold at SS
# for the read pointers and flags, and a buffer's delay at FF is about trim(ff_ratio) of its
# delay at SS, so a floor of 45 ps at SS leaves about 16 ps at FF for the least of them
# (0.4 x 72.9 - 13), above eco(hold_margin), before the hold passes that follow.
set close(skew_target) 15
set close(skew_launch_margin) 20
set close(skew_hold_floor) 45
# Buffers only: a trial times the new buffer without its output wire, and the HB1xp67 that the
# first trial chose for six queue heads read 76.2 ps once routed, where the trial had gained
# 32.2 ps of data slack with it.
set close(skew_cells) {BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
# a second round gives a group that still misses a second buffer behind the first: one buffer
# gained 11.5 to 23.3 ps of data slack in the trials on route-r10's second closing trim
set close(skew_rounds) 2
# A register on a port path is clocked at most this much (ps) after the mean of its clock's port
# registers: sign-off's port skew bar is 5% of the period, 44.6 ps, and the window leaves 14.6 ps
# for the routing of the new buffers and the passes after this one. On repair-r5 result FIFO 1's
# skid registers, which launch run_data, sat 27 ps before sign-off's mean at SS and missed up
# to 20.1 ps of setup from run_ready; the pass without a window put them 65.4 ps after it.
set close(skew_port_window) 30
# A mission pass at SS repairs setup to this margin (ps) once its slack is below eco(slack_margin): route-r8's
# last passes met +4.5 and +5.3 ps in their own view at the routed repair's 5 ps, and read -7.8
# and -0.1 ps once their changes were routed.
set close(setup_margin) 15
# Rounds of the last setup repair at SS, after the heads pass (flow/scripts/setup_rounds.sh): each
# measured on the extraction of its input, the best-measured database goes on. release-r7's last
# closing pass gained 10.4 ps in its own view and lost 6.2 ps once its changes were routed.
set close(setup_rounds) 3
# More hold at the heads of the core_clk chains in the closing shift passes, per corner (ps). Flat
# timing launches the scan ports from the early clock arrival at the register that the
# constraints choose among all the chip's registers; the closing shift passes launch them from
# the mean arrival at the top's registers less this margin. On route-r6 the difference was
# 208.1 ps at SS, 41.0 at TT and 35.6 at FF (scripts/reference_offset.tcl), each rounded up to
# 5 ps here. route-r5 used 150 ps at every corner, which asked FF for far more than flat timing
# does, and the buffers that it bought made mission setup at SS miss by 3.7 ps from scan_in[18]
# (signoff-r9); route-r6 used 200, 25 and 25 ps, from the late arrival at the flat reference,
# and flat shift hold at SS missed by 19.0 ps at scan_in[16].
set close(scan_in_margin) {{scan_in[3] scan_in[7] scan_in[11] scan_in[15] scan_in[16] scan_in[17] scan_in[18]
  scan_in[19]} {SS 210 TT 45 FF 40}}
# the kit's max_transition, in ps, and the share of it kept free
set close(max_slew) 320
set close(slew_margin) 10
# loads a split buffer drives at most: 24, as a leaf of the clock tree; a share of 24 loads a few
# um apart needs no larger buffer than BUFx6f, which also finds room among placed cells
set close(split_fanout) 24
set close(split_buffer) BUFx6f_ASAP7_75t_L

# finishing
set final(fill_cells) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set final(physical_cells) {FILLER* TAPCELL*}
