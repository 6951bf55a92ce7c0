source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
set corner $::env(FLOW_CORNER)
set handoff $::env(HANDOFF_DIR)/$synth(top)
file mkdir $handoff

# one corner a session, or every view gets the slow corner's clock-to-output
read_db $build/8_final.odb
foreach vt $synth(vt) {
  foreach lib [kit_libraries $vt $corner] {
    read_liberty $lib
  }
}
foreach macro $synth(macros) {
  read_liberty $libdir/$macro.lib
}
foreach {block views} $floorplan(blocks) {
  read_liberty $views/${block}_$corner.lib
}
source $platform/setRC.tcl

# The model leaves the port drivers out, because write_timing_model would count the driving
# cell of the clock ports into every arc.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $mode_sdc
rename set_driving_cell {}
rename flow_set_driving_cell set_driving_cell

# write_timing_model relates arcs only to clocks defined on ports, so the registers of a generated
# clock, such as the AXI4-Lite ones on cfg_clk, would get none. Without the generated clocks
# core_clk reaches them through the clock gate, and their arcs and cfg_clk_out's count from core_clk.
# They are deleted last first, so that each goes before its master.
foreach clock [lreverse [all_clocks]] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}

read_spef $build/8_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $synth(top)_$corner -cell_name $synth(top) $handoff/$synth(top)_$corner.lib
