source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/clocks.tcl
set ::clock_tree_built 1
# the routed repair's database, or the closing passes' where the level runs them
set source 7_3_eco
if {[info exists ::env(FLOW_FINAL_IN)] && $::env(FLOW_FINAL_IN) ne ""} {
  set source $::env(FLOW_FINAL_IN)
}
load_corners $build/$source.odb $cts(corners)
set_propagated_clock [all_clocks]

report_vt

# fill every row gap
filler_placement $final(fill_cells)
global_connect
check_placement -verbose
check_supplies

# a Verilog netlist cannot hold an instance and a net of one name
source $::env(FLOW_DIR)/scripts/rename_clock_nets.tcl
rename_clock_nets

# the database and DEF before extraction, which drops the router's patches
save_checkpoint $build/8_final.odb
write_def $build/8_final.def
write_verilog -remove_cells $final(physical_cells) $build/8_final.v

# parasitics of the final database, timed one mode and corner a session by final_report.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_final.spef
report_hold_buffers final
