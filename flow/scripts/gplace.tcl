source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/scan.tcl
load_checkpoint $build/3_pdn.odb
set_layers

# port buffers
buffer_ports -inputs -outputs -buffer_cell $place(port_buffer)

# placement regions: name, instance pattern, box as fractions of the core
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach {name pattern x0 y0 x1 y1} $place(regions) {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {[$core xMin] + int($x0 * [$core dx])}] [expr {[$core yMin] + int($y0 * [$core dy])}] \
    [expr {[$core xMin] + int($x1 * [$core dx])}] [expr {[$core yMin] + int($y1 * [$core dy])}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      $group addInst $inst
    }
  }
  utl::info FLW 21 "region $name: [llength [$group getInsts]] cells"
}

global_placement -timing_driven -density $place(density) -pad_left 1 -pad_right 1
estimate_parasitics -placement

# scan chains by location
scan_stitch $scan(chains) $scan(first_chain) $build/reports/scan_chains.txt
estimate_parasitics -placement

check_constraints
check_macros
report_stage_timing gplace
save_checkpoint $build/4_gplace.odb
