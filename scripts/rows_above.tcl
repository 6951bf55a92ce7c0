# Standard-cell utilization of the top's rows above the partitions: the cells whose centre lies
# above the partitions' placement halo, against the core's area there less the macros and their
# 1.08 um halos. Tap and filler cells are left out. Usage: ODB=<top database> openroad -exit
# scripts/rows_above.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hsm_layer"} {
    set top [expr {max($top, [[$inst getBBox] yMax])}]
  }
}
set halo 1080
set y0 [expr {$top + $halo}]
set y1 [$core yMax]
set x0 [$core xMin]
set x1 [$core xMax]
set region [expr {double($x1 - $x0) * ($y1 - $y0)}]
set macro 0.0
set cells 0.0
set count 0
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  set b [$inst getBBox]
  if {[$m getType] eq "BLOCK"} {
    set lx [expr {max($x0, [$b xMin] - $halo)}]
    set hx [expr {min($x1, [$b xMax] + $halo)}]
    set ly [expr {max($y0, [$b yMin] - $halo)}]
    set hy [expr {min($y1, [$b yMax] + $halo)}]
    if {$hx > $lx && $hy > $ly} {
      set macro [expr {$macro + double($hx - $lx) * ($hy - $ly)}]
    }
    continue
  }
  if {[$m getType] ne "CORE"} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$m getName]]} continue
  set cy [expr {([$b yMin] + [$b yMax]) / 2}]
  if {$cy < $y0} continue
  set cells [expr {$cells + double([$b getDX]) * [$b getDY]}]
  incr count
}
set free [expr {$region - $macro}]
puts [format "rows_above: partitions' top %.3f um, region %.1f um2, macros with halos %.1f um2, free %.1f um2, %d cells %.1f um2, %.1f%%" \
  [expr {$top / 1000.0}] [expr {$region / 1e6}] [expr {$macro / 1e6}] [expr {$free / 1e6}] $count [expr {$cells / 1e6}] [expr {100 * $cells / $free}]]
