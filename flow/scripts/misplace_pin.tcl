# copy of the global-placed partition with lnk_clk moved to the north edge, which check_floorplan.tcl must refuse
read_db $::env(FLOW_BUILD)/4_gplace.odb
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name lnk_clk -layer M5 -location [list [expr {[$die dx] / 2.0 / $dbu}] [expr {[$die dy] / double($dbu)}]] \
  -pin_size {0.024 0.2}
write_db $::env(FLOW_BUILD)/misplaced_pin.odb
