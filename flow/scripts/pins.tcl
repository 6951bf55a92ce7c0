set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set planned {}
foreach {edge from to ports} $floorplan(pins) {
  if {$edge in {bottom top}} {
    set length [expr {[$die dx] / double($dbu)}]
  } else {
    set length [expr {[$die dy] / double($dbu)}]
  }
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      utl::error FLW 30 "pins: no port $port"
    }
    lappend planned $port
  }
  set_io_pin_constraint -pin_names $ports \
    -region $edge:[format %.3f [expr {$from * $length}]]-[format %.3f [expr {$to * $length}]]
}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[$port getName] ni $planned} {
    utl::error FLW 31 "pins: port [$port getName] has no place in the plan"
  }
}
lassign $floorplan(pin_layers) horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical -corner_avoidance 2 -min_distance 0.096
