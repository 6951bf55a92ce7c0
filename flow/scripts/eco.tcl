source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/clocks.tcl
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
# The shift pass loads one corner a session, since with several the register mean that the
# scan port budgets count from mixes the corners' latencies.
set corners $cts(corners)
if {[info exists ::env(FLOW_ECO_CORNERS)]} {
  set corners $::env(FLOW_ECO_CORNERS)
}
# With one corner loaded, the generated clocks' latencies are right, so their hold paths are
# repaired too; the AXI4-Lite inputs missed hold at FF by 8 ps when they were left to sign-off.
if {[llength $corners] == 1} {
  set cts(hold_skip_clocks) {}
}
load_corners $build/$source.odb $corners
set tag $pass
if {[info exists ::env(FLOW_ECO_CORNERS)]} {
  append tag _[join $corners _]
}
set_propagated_clock [all_clocks]
set_layers
foreach scene [sta::scenes] {
  read_spef -corner $scene $build/$source.spef
}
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

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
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

# only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# reroute only the nets whose pins were added, resized or moved
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 50 "eco: [dict size $touched] nets rerouted"
global_route -end_incremental
if {[dict size $touched]} {
  detailed_route -droute_end_iter $route(end_iteration) -output_drc $build/reports/eco_${tag}_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/eco_${tag}_antenna.rpt
check_placement -verbose
save_checkpoint $build/7_3_eco.odb
