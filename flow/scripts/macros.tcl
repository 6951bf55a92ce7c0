# macros found by master and hierarchy
set block [ord::get_db_block]
foreach {master pattern x y orient} $floorplan(macros) {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 40 "macros: $master $pattern matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    utl::error FLW 41 "macros: [$inst getName] has no place in the plan"
  }
}
