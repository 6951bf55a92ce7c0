source $::env(FLOW_DIR)/scripts/load.tcl
set corner $::env(FLOW_CORNER)
set views $build/views
file mkdir $views

read_db $build/5_place.odb
read_libraries $corner
source $platform/setRC.tcl

# The views leave the port drivers out, because write_timing_model would count the
# driving cell of the clock ports into every arc; the top's own cells drive these pins.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_constraints $mode_sdc
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${synth(top)}_$corner -cell_name $synth(top) $views/${synth(top)}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$synth(top).lef
}
