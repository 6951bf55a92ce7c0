source $::env(FLOW_DIR)/scripts/load.tcl
set handoff $::env(HANDOFF_DIR)/$synth(top)
file mkdir $handoff

read_db $build/8_final.odb
write_verilog -remove_cells $final(physical_cells) $handoff/$synth(top).v
write_verilog $handoff/$synth(top).physical.v
if {$::env(HANDOFF_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $handoff/$synth(top).lef
}
