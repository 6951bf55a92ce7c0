source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/clocks.tcl
load_corners $build/5_place.odb $cts(corners)
set_layers
set_wire_rc -clock -layer $cts(wire_layer)

# the placement regions have served, and clock and repair buffers belong to none
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
estimate_parasitics -placement

# scheduled clock pins leave the tree and come back after it
set detached {}
if {$cts(schedule) ne ""} {
  source $::env(FLOW_DIR)/scripts/schedule.tcl
  set detached [detach_clock_pins [read_schedule $cts(schedule)]]
}

clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) -sink_clustering_enable \
  -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[llength $detached]} {
  attach_clock_pins $detached
}
detailed_placement

# port budgets follow the built tree
set ::clock_tree_built 1
read_constraints $mode_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_figures cts_tree

# setup at the slow corner, hold at both, buffers kept under the hold cap
repair_design
repair_timing -setup -setup_margin $cts(setup_margin) -sequence $place(setup_moves) -skip_last_gasp
repair_hold $cts(hold_margin)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_constraints
report_stage_timing cts
report_corner_slack cts
report_clock_figures cts
report_hold_buffers cts
report_vt
save_checkpoint $build/6_cts.odb
