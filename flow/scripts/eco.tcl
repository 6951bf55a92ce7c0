source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/clocks.tcl
source $::env(FLOW_DIR)/scripts/reroute.tcl
set ::clock_tree_built 1

# A second pass in shift mode repairs the hold of the scan paths, which the mission constraints
# leave untimed, and a hold pass in mission mode at one corner repairs the generated clocks'
# paths. Each reads the first pass's database and writes it again.
set source 7_2_route
set pass func
if {[info exists ::env(FLOW_ECO_IN)]} {
  set source $::env(FLOW_ECO_IN)
}
if {[info exists ::env(FLOW_ECO_PASS)]} {
  set pass $::env(FLOW_ECO_PASS)
}
# A level that names its corners (FLOW_ECO_CORNERS) repairs one corner a session, with the
# extraction read before the constraints, as the closing passes and sign-off read them: read after
# them in a session of two corners, the register-mean reference of the port budgets was a register
# 12.4 ps later than sign-off's (route-r5). With one corner loaded, the generated clocks' latencies
# are right, so their hold paths are repaired too; the AXI4-Lite inputs missed hold at FF by 8 ps
# when they were left to sign-off. The partition's mission pass keeps the two-corner session in
# which its release was built.
if {[info exists ::env(FLOW_ECO_CORNERS)]} {
  set corners $::env(FLOW_ECO_CORNERS)
  if {[llength $corners] != 1} {
    utl::error FLW 51 "eco: FLOW_ECO_CORNERS names [llength $corners] corners, want one"
  }
  set cts(hold_skip_clocks) {}
  load_corners $build/$source.odb $corners $build/$source.spef
} else {
  set corners $cts(corners)
  load_corners $build/$source.odb $corners
  foreach scene [sta::scenes] {
    read_spef -corner $scene $build/$source.spef
  }
}
set tag $pass
if {[info exists ::env(FLOW_ECO_CORNERS)]} {
  append tag _[join $corners _]
}
set_propagated_clock [all_clocks]
set_layers
# A level may ask the shift pass for more hold at chosen scan inputs: a virtual clock at the register
# mean less the margin launches them again. Flat, the partitions' link registers pull the whole
# chip's register mean, from which the flat check counts the scan ports, about 100 ps before the
# top's; the core chains' heads then need that much more hold than the top's constraints ask.
if {$pass eq "shift" && [info exists eco(scan_in_margin)]} {
  lassign $eco(scan_in_margin) pattern margin
  set period [get_property [get_clocks test_clk] period]
  create_clock -name scan_in_hold -period $period
  set_input_delay -add_delay -min [expr {[mean_clock_arrival test_clk] - $margin}] -clock scan_in_hold \
    [get_ports $pattern]
}
report_corner_slack eco_${tag}_before

set before [placement_snapshot]
global_route -start_incremental

# timing only while the routed database still misses
set missed 0
set sides [expr {$pass eq "func" ? {max min} : {min}}]
foreach scene $corners {
  foreach side $sides {
    set slack [scene_slack $scene $side]
    if {$slack ne "" && $slack < $eco(slack_margin)} {
      set missed 1
    }
  }
}
# A level may repair slew and capacitance again on the routed parasitics: long nets into a
# partition's pins broke the slew limit at SS after routing.
if {$pass eq "func" && [info exists eco(slew_margin)]} {
  repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(slew_margin)
}
if {$missed} {
  set moves $place(setup_moves)
  if {[info exists eco(setup_moves)]} {
    set moves $eco(setup_moves)
  }
  if {$pass eq "func"} {
    repair_timing -setup -setup_margin $eco(setup_margin) -sequence $moves -skip_last_gasp
  }
  repair_hold $eco(hold_margin)
}

legalise_and_reroute $before eco_$tag
save_checkpoint $build/7_3_eco.odb
