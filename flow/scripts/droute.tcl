source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/clocks.tcl
set ::clock_tree_built 1
load_corners $build/7_1_grt.odb $cts(corners)
set_propagated_clock [all_clocks]
set_layers

detailed_route \
  -droute_end_iter $route(end_iteration) -output_drc $build/reports/route_drc.rpt -verbose 1

# the kit has no antenna rules, so this only confirms that none are broken
check_antennas -report_file $build/reports/route_antenna.rpt
save_checkpoint $build/7_2_route.odb
