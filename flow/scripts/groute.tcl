source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/clocks.tcl
set ::clock_tree_built 1
load_corners $build/6_cts.odb $cts(corners)
set_propagated_clock [all_clocks]
set_layers
estimate_parasitics -placement

# The mission constraints hold scan_en by case analysis, which keeps repair_design off its net
# in every earlier stage; free it for one round of electrical repair before routing.
foreach port $route(case_ports) {
  unset_case_analysis [get_ports $port]
}
repair_design
foreach port $route(case_ports) {
  set_case_analysis 0 [get_ports $port]
}
detailed_placement

global_route -congestion_iterations $route(congestion_iterations) -verbose \
  -congestion_report_file $build/reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing grt_before_repair

# repair against the routed estimate, rerouting what it touches
global_route -start_incremental
if {[info exists route(slew_margin)]} {
  repair_design -slew_margin $route(slew_margin) -cap_margin $route(slew_margin)
} else {
  repair_design
}
repair_timing -setup -setup_margin $route(setup_margin) -sequence $place(setup_moves) -skip_last_gasp
repair_hold $route(hold_margin)
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/grt_congestion_repair.rpt
estimate_parasitics -global_routing

check_placement -verbose
check_constraints
report_stage_timing grt
report_corner_slack grt
report_clock_figures grt
report_hold_buffers grt
report_vt
save_checkpoint $build/7_1_grt.odb
