source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/clocks.tcl
set ::clock_tree_built 1
load_corners $build/7_2_route.odb $cts(corners)
set_propagated_clock [all_clocks]
set_layers
foreach scene [sta::scenes] {
  read_spef -corner $scene $build/7_2_route.spef
}
report_corner_slack eco_before

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

# timing only while the routed database still misses
set missed 0
foreach scene $cts(corners) {
  foreach side {max min} {
    set slack [scene_slack $scene $side]
    if {$slack ne "" && $slack < $eco(slack_margin)} {
      set missed 1
    }
  }
}
if {$missed} {
  repair_timing -setup -setup_margin $eco(setup_margin) -sequence $place(setup_moves) -skip_last_gasp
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
  detailed_route -droute_end_iter $route(end_iteration) -output_drc $build/reports/eco_drc.rpt -verbose 1
}
check_antennas -report_file $build/reports/eco_antenna.rpt
check_placement -verbose
save_checkpoint $build/7_3_eco.odb
