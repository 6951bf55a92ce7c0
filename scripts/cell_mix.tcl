set odb $::env(ODB)
set hold_limit $::env(HOLD_LIMIT_PCT)
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 32}]
if {![file exists $odb]} {
  puts "cell_mix: FAIL missing database $odb"
  exit 1
}
set_thread_count 2
read_db $odb
set block [ord::get_db_block]
set db [ord::get_db]

proc is_standard_cell {master} {
  if {![string match CORE* [$master getType]]} {
    return 0
  }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# deliberate bad input: every second rvt cell swapped to slvt in memory
if {[info exists ::env(BREAK_SLVT)]} {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![is_standard_cell $master] || ![string match *_R $name]} continue
    set twin [$db findMaster [regsub {_R$} $name _SL]]
    if {$twin ne "NULL" && $count % 2 == 0} {
      $inst swapMaster $twin
    }
    incr count
  }
}

set cells 0
set slvt 0
set area 0.0
set hold_area 0.0
set hold_cells 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_standard_cell $master]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  # the resizer names its hold buffers hold<N>
  if {[regexp {^hold[0-9]+} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
}
if {$cells == 0} {
  puts "cell_mix: FAIL no standard cells in $odb"
  exit 1
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
set hold_pct [expr {100.0 * $hold_area / $area}]
puts [format "cell_mix: cells %d area %.1f um2" $cells $area]
puts [format "cell_mix: slvt %d of %d instances, %.2f%% (limit %s%%)" $slvt $cells $slvt_pct $slvt_limit]
puts [format "cell_mix: hold buffers %d, %.1f um2, %.2f%% of standard-cell area (limit %s%%)" $hold_cells $hold_area $hold_pct $hold_limit]
set failed 0
if {$slvt_pct > $slvt_limit} {
  puts "cell_mix: FAIL slvt share"
  set failed 1
}
if {$hold_pct > $hold_limit} {
  puts "cell_mix: FAIL hold-buffer share"
  set failed 1
}
if {!$failed} {
  puts "cell_mix: PASS"
}
exit $failed
