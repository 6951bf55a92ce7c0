source $::env(FLOW_DIR)/scripts/load.tcl
load_checkpoint $build/4_gplace.odb
set_layers
estimate_parasitics -placement

# long hauls get repeaters by distance, which the placement estimate alone gave too few
if {[info exists place(max_wire_length)]} {
  repair_design -max_wire_length $place(max_wire_length)
} else {
  repair_design
}
repair_timing -setup -skip_last_gasp -sequence $place(setup_moves)

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

check_constraints
check_macros
report_stage_timing place
report_vt
save_checkpoint $build/5_place.odb
write_def $build/5_place.def
