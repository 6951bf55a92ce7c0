source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set_thread_count $::env(FLOW_THREADS)
suppress_message STA 1212

proc vt_tag {vt} {
  return [string map {LVT L RVT R SLVT SL} $vt]
}

proc read_physical {} {
  global platform synth floorplan
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $synth(vt) {
    read_lef $platform/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  foreach macro $synth(macros) {
    read_lef $platform/lef/$macro.lef
  }
  foreach {block views} $floorplan(blocks) {
    read_lef $views/$block.lef
  }
}

# one corner a session
proc read_libraries {corner} {
  global libdir synth floorplan
  foreach vt $synth(vt) {
    foreach lib [lsort [glob $libdir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
  foreach macro $synth(macros) {
    read_liberty $libdir/$macro.lib
  }
  foreach {block views} $floorplan(blocks) {
    read_liberty $views/${block}_$corner.lib
  }
}

# While the flow reads the constraints, at_mean_arrival (the clock arrival helper that they
# source from sign-off) answers each clock as its first call did. Each call measures every
# register's clock arrival: 182 of the 205 s that reading the top's mission constraints took on a
# routed database, and 23 s with the answers kept, the same reference registers and the same worst
# slacks in both modes at both levels (route-r5). No command that moves a clock arrival (clocks,
# case analysis, latency, derates, loads, drivers) follows the first call in any of the four
# constraint files. Sign-off reads the constraints as they are.
proc keep_mean_arrivals {command code result op} {
  if {[string match *signoff/sdc.tcl* $command] && [info procs ::at_mean_arrival] ne ""
      && [info procs ::at_mean_arrival_measured] eq ""} {
    rename ::at_mean_arrival ::at_mean_arrival_measured
    proc ::at_mean_arrival {clock} {
      if {![info exists ::kept_mean_arrival($clock)]} {
        set ::kept_mean_arrival($clock) [::at_mean_arrival_measured $clock]
      }
      return $::kept_mean_arrival($clock)
    }
  }
}

# unmatched objects in the constraints stop the stage
proc read_constraints {file} {
  array unset ::kept_mean_arrival
  trace add execution source leave keep_mean_arrivals
  utl::teeStringBegin
  set failed [catch {read_sdc $file} message]
  set log [utl::teeStringEnd]
  trace remove execution source leave keep_mean_arrivals
  if {[info procs ::at_mean_arrival_measured] ne ""} {
    rename ::at_mean_arrival {}
    rename ::at_mean_arrival_measured ::at_mean_arrival
  }
  if {$failed} {
    utl::error FLW 1 "$file: $message"
  }
  set unmatched [regexp -all -line {^\[?WARNING STA-\d+\]?.*(not found|no .* matched|matched no)} $log]
  if {$unmatched} {
    utl::error FLW 2 "$file: $unmatched constraint objects match nothing"
  }
}

proc load_checkpoint {file {corner SS}} {
  global platform mode_sdc
  read_db $file
  read_libraries $corner
  read_constraints $mode_sdc
  source $platform/setRC.tcl
}

proc set_layers {} {
  global place
  set_routing_layers -signal $place(min_layer)-$place(max_layer) -clock $place(clock_min_layer)-$place(max_layer)
  set_global_routing_layer_adjustment $place(min_layer)-$place(max_layer) $place(layer_adjustment)
  set_dont_use $place(dont_use)
}

proc save_checkpoint {file} {
  write_db $file
}

# every endpoint constrained, no clock or loop problems; a forwarded clock's port is no data endpoint
proc check_constraints {} {
  set forwarded {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend forwarded [get_full_name $source]
    }
  }
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set problems 0
  foreach line [split $log "\n"] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
      if {$name ni $forwarded} {
        incr problems
      }
    } elseif {[string trim $line] ne "" && ![string match "Warning: There * missing set_output_delay.*" $line]
              && ![string match "Warning: There * unconstrained endpoint*" $line]} {
      incr problems
    }
  }
  if {$problems} {
    utl::error FLW 3 "check_setup reports $problems problems"
  }
}

# every supply pin on its net, every net a connected grid
proc check_supplies {} {
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating} {
    utl::error FLW 5 "$floating supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    utl::teeStringBegin
    check_power_grid -net $net
    set log [utl::teeStringEnd]
    if {![string match "*All shapes on net $net are connected*" $log] || [string match "*WARNING*" $log]} {
      utl::error FLW 6 "power grid of $net is not connected"
    }
  }
}

# macros fixed, inside the core, on the grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 7 "macro $name is not fixed"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      utl::error FLW 8 "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      utl::error FLW 9 "macro $name is off the manufacturing grid"
    }
    foreach {other ox0 oy0 ox1 oy1} $boxes {
      if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
        utl::error FLW 10 "macros $name and $other overlap"
      }
    }
    lappend boxes $name $x0 $y0 $x1 $y1
  }
}

proc report_vt {} {
  set counts {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> tag]} {
      dict incr counts $tag
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  utl::info FLW 11 [format "vt: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $total \
    [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
    [expr {100.0 * [dict get $counts SL] / $total}]]
}

proc report_stage_timing {name} {
  global build
  set report $build/reports/$name.timing.rpt
  utl::redirectFileBegin $report
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::redirectFileEnd
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  utl::info FLW 4 [format "%s: wns %.1f ps, tns %.1f ps" $name $wns $tns]
}

set mode_sdc $::env(FLOW_SDC)
file mkdir $build/reports
