source $::env(FLOW_DIR)/scripts/eco1_common.tcl

# The new cells take free sites next to where the netlist step put them. The frozen database is
# filled, so the fillers go first; every other cell is locked while the placer legalises.
read_db $build/3_netlist.odb
set block [ord::get_db_block]

set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $final(fill_cells)} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}

set added [eco_cells]
set new [dict create]
foreach name $added {
  set inst [$block findInst $name]
  dict set new $name [inst_center $inst]
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# how far each new cell landed from its place in the netlist step
set total 0
set worst 0
set worst_name ""
dict for {name target} $new {
  set moved [distance $target [inst_center [$block findInst $name]]]
  set total [expr {$total + $moved}]
  if {$moved > $worst} {
    set worst $moved
    set worst_name $name
  }
}
set micron [$block getDbUnitsPerMicron]
utl::info FLW 130 [format "eco place: %d fillers removed, %d new cells placed, %.2f um from their places on average, at most %.2f um (%s)" \
  $fillers [dict size $new] [expr {$total / double([dict size $new]) / $micron}] [expr {$worst / double($micron)}] $worst_name]
write_db $build/4_place.odb
