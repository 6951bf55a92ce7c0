source $::env(FLOW_DIR)/scripts/load.tcl

# Extraction drops the router's patches from the database, so it runs in a session of its own
# and the repair session reads its parasitics.
set source 7_2_route
if {[info exists ::env(FLOW_ECO_IN)]} {
  set source $::env(FLOW_ECO_IN)
}
read_db $build/$source.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$source.spef
