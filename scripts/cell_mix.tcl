set odb $::env(ODB)
set hold_limit $::env(HOLD_LIMIT_PCT)
set slvt_limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 32}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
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

# deliberate bad input: the hold buffers renamed in memory, as if the flow had named them otherwise
if {[info exists ::env(BREAK_HOLD_NAMES)]} {
  foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+} [$inst getName]]} {
      $inst rename moved_[$inst getName]
    }
  }
}

# deliberate bad input: every buffer renamed in memory as a hold buffer, as if hold repair had
# bought them all
if {[info exists ::env(BREAK_HOLD_SHARE)]} {
  set index 0
  foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] && ![regexp {^hold[0-9]+} [$inst getName]]} {
      $inst rename hold[expr {90000000 + [incr index]}]
    }
  }
}

# buffers by the name their origin gives them; synthesis names its cells _N_
proc buffer_origin {name} {
  foreach {pattern origin} {
    {^hold[0-9]+} hold
    {^clock_shape_} schedule_delay
    {^clock_(offset|chain|delay)_} schedule
    {^(clkbuf|clkload)} clock_tree
    {^(input|output)[0-9]+$} port
    {^_[0-9]+_$} synthesis
  } {
    if {[regexp $pattern $name]} {
      return $origin
    }
  }
  return repair
}

set cells 0
set slvt 0
set area 0.0
set hold_area 0.0
set hold_cells 0
set hold_masters {}
set origins {}
set shaping_area 0.0
set blocks 0
set failed 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr blocks
  }
  if {![is_standard_cell $master]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {![regexp {^(BUF|HB)} [$master getName]]} continue
  set origin [buffer_origin [$inst getName]]
  dict incr origins $origin
  if {$origin eq "hold"} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
    dict incr hold_masters [$master getName]
  } elseif {$origin eq "schedule_delay"} {
    set shaping_area [expr {$shaping_area + $cell_area}]
  }
}

# a hold<N> name on a cell that is no buffer means the naming rule no longer holds
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+} [$inst getName]] && ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    puts "cell_mix: FAIL [$inst getName] is a [[$inst getMaster] getName], not a buffer"
    set failed 1
  }
}
if {$cells == 0} {
  puts "cell_mix: FAIL no standard cells in $odb"
  exit 1
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
set hold_pct [expr {100.0 * $hold_area / $area}]
puts "cell_mix: [$block getName] from $odb"
puts "cell_mix: standard cells are the core cells other than tap, filler and decap cells; $blocks macros and partitions are left out"
puts "cell_mix: hold buffers are the cells named hold<N>, the name that hold repair (repair_timing -hold) gives each buffer it inserts"
puts [format "cell_mix: cells %d area %.1f um2" $cells $area]
puts [format "cell_mix: slvt %d of %d instances, %.2f%% (limit %s%%)" $slvt $cells $slvt_pct $slvt_limit]
puts [format "cell_mix: hold buffers %d, %.1f um2, %.2f%% of standard-cell area (limit %s%%)" $hold_cells $hold_area $hold_pct $hold_limit]
puts "cell_mix: hold buffers by cell: [lsort -stride 2 -index 0 $hold_masters]"
puts "cell_mix: buffers by origin: [lsort -stride 2 -index 0 $origins]"
if {[dict exists $origins schedule_delay]} {
  puts [format "cell_mix: the skew schedule's delay cells (clock_shape_*) are clock cells, not hold buffers: %d, %.1f um2" \
    [dict get $origins schedule_delay] $shaping_area]
}
# The flow repairs hold at the clock tree, global route and routed ECO stages of every level, so a
# database without one hold<N> cell means that the rule above no longer finds them.
if {$hold_cells == 0} {
  puts "cell_mix: FAIL no hold buffers recognized (no cell named hold<N>)"
  set failed 1
}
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

if {$report ne ""} {
  set handle [open $report w]
  puts $handle [join {level database sha256 standard_cells standard_cell_area_um2 hold_buffers hold_area_um2
    hold_share_pct hold_limit_pct slvt_share_pct slvt_limit_pct verdict} \t]
  puts $handle [join [list [$block getName] $odb [lindex [exec sha256sum $odb] 0] $cells [format %.1f $area] \
    $hold_cells [format %.1f $hold_area] [format %.2f $hold_pct] $hold_limit [format %.2f $slvt_pct] $slvt_limit \
    [expr {$failed ? "FAIL" : "PASS"}]] \t]
  close $handle
}
exit $failed
