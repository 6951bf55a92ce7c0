source $::env(FLOW_DIR)/scripts/load.tcl

# Extraction drops the router's patches from the database, so it runs in a session of its own
# and the repair session reads its parasitics.
read_db $build/7_2_route.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_2_route.spef
