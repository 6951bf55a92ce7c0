source $::env(FLOW_DIR)/scripts/load.tcl

# Threshold-voltage swaps on a routed database, as a stage: each listed instance takes the listed
# master, which must have the same size and pins as its own (the kit's VT flavours of a cell share
# their layout), so no wire changes and the database needs no new routing, only its final stage.
# The list (FLOW_SWAP_LIST) has an instance and a master on each line; '#' starts a comment.
set source $::env(FLOW_SWAP_IN)
set target $::env(FLOW_SWAP_OUT)
read_db $build/$source.odb
set block [ord::get_db_block]
set db [ord::get_db]
set handle [open $::env(FLOW_SWAP_LIST)]
set swapped 0
foreach line [split [read $handle] "\n"] {
  set line [string trim [lindex [split $line #] 0]]
  if {$line eq ""} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 80 "vt swap: no instance $name"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 81 "vt swap: no master $master_name"
  }
  set old [$inst getMaster]
  set old_pins [lsort [lmap term [$old getMTerms] {$term getName}]]
  set new_pins [lsort [lmap term [$master getMTerms] {$term getName}]]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] || $old_pins ne $new_pins} {
    utl::error FLW 82 "vt swap: $master_name is not of the size and pins of [$old getName] ($name)"
  }
  $inst swapMaster $master
  utl::info FLW 83 "vt swap: $name [$old getName] -> $master_name"
  incr swapped
}
close $handle
utl::info FLW 84 "vt swap: $swapped instances"
write_db $build/$target.odb
