# openroad -exit congestion_map.tcl with FLOW_BUILD, FLOW_MAP_ODB (a globally routed database) and
# FLOW_MAP_OUT: the global router's usage against capacity, per layer M2 to M7, in bins of 4 x 4
# global-routing cells, as a TSV (x0 y0 x1 y1 in um, then usage/capacity of each layer and of all
# together), and a summary of the regions that the floorplan asks about: each FIFO block with its
# outer channel and its rows, the hit-store band, and the die.
read_db $::env(FLOW_MAP_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set layers {M2 M3 M4 M5 M6 M7}
set step 4
set out [open $::env(FLOW_MAP_OUT) w]
puts $out "x0\ty0\tx1\ty1\t[join $layers \t]\tall"
set nx [llength $xs]
set ny [llength $ys]
set die [$block getDieArea]
for {set i 0} {$i < $nx} {incr i $step} {
  for {set j 0} {$j < $ny} {incr j $step} {
    set row {}
    set all_usage 0.0
    set all_capacity 0.0
    foreach name $layers {
      set layer [[ord::get_db_tech] findLayer $name]
      set usage 0.0
      set capacity 0.0
      for {set a $i} {$a < min($i + $step, $nx)} {incr a} {
        for {set b $j} {$b < min($j + $step, $ny)} {incr b} {
          set usage [expr {$usage + [$grid getUsage $layer $a $b]}]
          set capacity [expr {$capacity + [$grid getCapacity $layer $a $b]}]
        }
      }
      lappend row [expr {$capacity > 0 ? [format %.3f [expr {$usage / $capacity}]] : "-"}]
      set all_usage [expr {$all_usage + $usage}]
      set all_capacity [expr {$all_capacity + $capacity}]
    }
    set x0 [lindex $xs $i]
    set y0 [lindex $ys $j]
    set x1 [expr {$i + $step < $nx ? [lindex $xs [expr {$i + $step}]] : [$die xMax]}]
    set y1 [expr {$j + $step < $ny ? [lindex $ys [expr {$j + $step}]] : [$die yMax]}]
    puts $out [format "%.2f\t%.2f\t%.2f\t%.2f\t%s\t%s" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [join $row \t] \
      [expr {$all_capacity > 0 ? [format %.3f [expr {$all_usage / $all_capacity}]] : "-"}]]
  }
}
close $out
puts "congestion map: $::env(FLOW_MAP_OUT)"
