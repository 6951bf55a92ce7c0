source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/scan.tcl

# odb keeps the brackets of a flattened name escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc write_list {file items} {
  set handle [open $file w]
  foreach item $items {
    puts $handle $item
  }
  close $handle
}

proc read_list {file} {
  set handle [open $file]
  set items [lsearch -all -inline -not [split [read $handle] "\n"] ""]
  close $handle
  return $items
}

# every cell that the ECO added, from the lists of its steps
proc eco_cells {} {
  global build
  set names {}
  foreach file [lsort [glob -nocomplain $build/reports/eco1_*.added]] {
    lappend names {*}[read_list $file]
  }
  return $names
}

# nets whose pins changed: their wires go, and the routing step routes them again
proc drop_wires {nets} {
  set block [ord::get_db_block]
  set dropped 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  return $dropped
}

proc mean_point {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {round($x / double([llength $points]))}] [expr {round($y / double([llength $points]))}]]
}

# legalise the ECO's cells with every other cell locked
proc legalise_new_cells {} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach name [eco_cells] {
    dict set new $name 1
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
}
