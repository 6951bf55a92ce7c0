# bad input for scripts/check_top_plan.tcl: layer 0's hit-store pair back where release 1.1 placed
# it, 12.096 um further west, so that the inner request FIFO's pin face stands 1.26 um from it
set moved {}
foreach {master pattern x y orient} $floorplan(macros) {
  if {[string match u_hit_store0.* $pattern]} {
    set x [format %.3f [expr {$x - $ram_shift}]]
  }
  lappend moved $master $pattern $x $y $orient
}
set floorplan(macros) $moved
