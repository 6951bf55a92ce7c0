source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
set corner $::env(FLOW_CORNER)
set views $build/views
file mkdir $views

# one corner a session, or every view gets the slow corner's clock-to-output
read_db $build/8_final.odb
foreach vt $synth(vt) {
  foreach lib [kit_libraries $vt $corner] {
    read_liberty $lib
  }
}
source $platform/setRC.tcl

# The views leave the port drivers out, because write_timing_model would count the
# driving cell of the clock ports into every arc; the top's own cells drive these pins.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $mode_sdc
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

read_spef $build/8_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${synth(top)}_$corner -cell_name $synth(top) $views/${synth(top)}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$synth(top).lef
  write_verilog -remove_cells $final(physical_cells) $views/$synth(top).v
  file copy -force $build/8_final.spef $views/$synth(top).spef
}
