# worst slack of one scene
proc scene_slack {scene side} {
  set worst ""
  foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_corner_slack {name} {
  global build
  set report $build/reports/$name.corners.rpt
  utl::redirectFileBegin $report
  foreach scene [sta::scenes] {
    set scene_name $scene
    foreach side {max min} {
      report_checks -scenes $scene_name -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1
    }
  }
  utl::redirectFileEnd
  foreach scene [sta::scenes] {
    set scene_name $scene
    utl::info FLW 30 [format "%s %s: setup %s ps, hold %s ps" $name $scene_name \
      [scene_slack $scene_name max] [scene_slack $scene_name min]]
  }
}

# cells that hold repair added, against the standard-cell area
proc report_hold_buffers {name} {
  set hold 0.0
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set total [expr {$total + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold [expr {$hold + $area}]
      incr count
    }
  }
  utl::info FLW 31 [format "%s: %d hold buffers, %.2f um2, %.2f%% of %.1f um2 of standard cells" $name $count $hold \
    [expr {100.0 * $hold / $total}] $total]
}

# latency of the registers' clock pins per clock and scene, and of each scheduled pin
proc report_clock_figures {name} {
  global build
  set report $build/reports/$name.clock.rpt
  utl::redirectFileBegin $report
  foreach scene [sta::scenes] {
    report_clock_latency -scenes $scene -digits 1
  }
  utl::redirectFileEnd
  sta::worst_slack_cmd max
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach scene [sta::scenes] {
      set low ""
      set high ""
      foreach pin [all_registers -clock_pins -clock $clock_name] {
        if {[is_macro_pin $pin]} continue
        set arrival [pin_clock_arrival $pin $scene $clock_name]
        if {$arrival eq ""} continue
        if {$low eq "" || $arrival < $low} { set low $arrival }
        if {$high eq "" || $arrival > $high} { set high $arrival }
      }
      if {$low eq ""} continue
      set mean [register_mean $clock_name $scene]
      utl::info FLW 32 [format "%s %s %s: latency %.1f to %.1f ps, mean %.1f, skew %.1f" $name $clock_name \
        $scene $low $high $mean [expr {$high - $low}]]
    }
  }
}

# Arrivals brought up to date as far as a pin's level: asking for a pin's arrival does that, and
# gives the values of a full update (worst slack, which also finds every endpoint's required
# time) in about a fifteenth of the time at the top. Where the property can't be read, the full
# update stands in.
proc arrivals_to {pin} {
  if {[catch {get_property $pin arrival_max_rise}]} {
    sta::worst_slack_cmd max
  }
}

# rising clock arrival at a pin in one scene, midway between its early and late arrival;
# with a clock named, only that clock's
proc pin_clock_arrival {pin scene {clock ""}} {
  arrivals_to $pin
  set vertex [lindex [$pin vertices] 0]
  set sum 0.0
  foreach side {min max} {
    set found ""
    set iterator [$vertex path_iterator rise $side]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) [v^] \(clock} [$path tag] -> path_scene path_clock]} continue
      if {$path_scene ne $scene || ($clock ne "" && $path_clock ne $clock)} continue
      set time [$path arrival]
      if {$found eq "" || ($side eq "min" ? $time < $found : $time > $found)} {
        set found $time
      }
    }
    $iterator finish
    if {$found eq ""} {
      return ""
    }
    set sum [expr {$sum + $found}]
  }
  return [sta::time_sta_ui [expr {$sum / 2}]]
}

# mean arrival at the registers of a clock, macros and partitions left out
proc register_mean {clock scene} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[is_macro_pin $pin]} continue
    set arrival [pin_clock_arrival $pin $scene $clock]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

proc is_macro_pin {pin} {
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  return [expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]}]
}

# Hold repair may use the kit's delay cells, which the general list bars; they give about
# three times the delay of a BUFx2 for each square micron.
# With several corners in one session, a generated clock gets the slow corner's latency at the
# fast one, so hold on its paths is misjudged here. Those clocks are left to sign-off, which
# loads one corner at a time.
proc repair_hold {margin} {
  global cts place
  set skipped {}
  if {[info exists cts(hold_skip_clocks)]} {
    set skipped [get_clocks -quiet $cts(hold_skip_clocks)]
  }
  if {[llength $skipped]} {
    set_false_path -hold -from $skipped
    set_false_path -hold -to $skipped
  }
  unset_dont_use $cts(hold_cells)
  # A level may give hold repair only the buffers whose delay shrinks least from the slow
  # corner to the fast one, where a port path's setup window at SS and hold window at FF
  # barely overlap; every other buffer is barred for the repair and restored after it.
  set barred {}
  if {[info exists cts(hold_buffers)]} {
    foreach cell [get_lib_cells -quiet {*/BUF* */HB*}] {
      if {[lsearch -exact $cts(hold_buffers) [get_name $cell]] < 0} {
        lappend barred $cell
      }
    }
    set_dont_use $barred
  }
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $cts(hold_buffer_percent)} message]} {
    utl::warn FLW 36 "hold repair stopped: $message"
  }
  if {[llength $barred]} {
    unset_dont_use $barred
    set_dont_use $place(dont_use)
  }
  set_dont_use $cts(hold_cells)
  if {[llength $skipped]} {
    unset_path_exceptions -hold -from $skipped
    unset_path_exceptions -hold -to $skipped
  }
}

# Extract once and read the result into every corner. Extraction in a session with several
# corners annotates only one of them, and the others keep placement estimates.
proc extract_routed {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach scene [sta::scenes] {
    read_spef -corner $scene $spef
  }
}
