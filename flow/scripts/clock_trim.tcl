source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/clocks.tcl
source $::env(FLOW_DIR)/scripts/schedule.tcl
set ::clock_tree_built 1

# The scheduled pins are measured at the slow corner alone, in a session of its own, because with
# several corners loaded a generated clock's latency mixes them. On the global route they are only
# reported, from the guides' parasitics: resizing there re-estimated the chain nets and moved pins
# by 20 ps that no resize explains. The routed database is trimmed on its extraction.
set source $::env(FLOW_TRIM_IN)
set target_db $::env(FLOW_TRIM_OUT)
set scene [lindex $cts(corners) 0]
set routed [expr {$source ne "7_1_grt"}]
load_corners $build/$source.odb $scene
set_propagated_clock [all_clocks]
set_layers
if {$routed} {
  read_spef -corner $scene $build/$source.spef
} else {
  estimate_parasitics -global_routing
}
set ::schedule_full_update 1
set ::trim_index 0
set ::idle_delays {}
set tag trim_$source

# clock of a scheduled pin: the one that arrives there, or at a forwarded clock's port its own
proc arriving_clock {pin} {
  arrivals_to $pin
  set own {}
  foreach clock [all_clocks] {
    foreach clock_source [get_property $clock sources] {
      if {[get_full_name $clock_source] eq [get_full_name $pin]} {
        lappend own [get_name $clock]
      }
    }
  }
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock} [$path tag] -> clock] && $clock ni $own && $clock ni $found} {
        lappend found $clock
      }
    }
    $paths finish
  }
  if {![llength $found]} {
    set found $own
  }
  if {[llength $found] != 1} {
    utl::error FLW 60 "clock trim: [get_full_name $pin] has clocks {$found}, want one"
  }
  return [lindex $found 0]
}

# buffers from a scheduled pin back to its tap: the offset buffer or port buffer, then the chain
proc trim_cells {measured} {
  set block [ord::get_db_block]
  if {[string first / $measured] < 0} {
    set net [[$block findBTerm $measured] getNet]
  } else {
    set net [[$block findITerm $measured] getNet]
  }
  set cells {}
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set name [$inst getName]
    if {[llength $cells] && ![string match clock_chain_* $name]} break
    if {![string match clock_shape_* $name]} {
      lappend cells $inst
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} break
  }
  return $cells
}

# a delay cell ahead of a buffer's input, beside it
proc insert_delay {cell master index} {
  set block [ord::get_db_block]
  set name clock_trim_$index
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # a Verilog netlist cannot hold an instance and a net of one name
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  set input [$cell findITerm A]
  set source [$input getNet]
  $input disconnect
  [$delay findITerm A] connect $source
  [$delay findITerm Y] connect $net
  $input connect $net
  foreach supply {VDD VSS} {
    [$delay findITerm $supply] connect [$block findNet $supply]
  }
  $delay setLocation {*}[$cell getLocation]
  $delay setPlacementStatus PLACED
  return $delay
}

# Take a delay cell out of its chain but keep the instance until every pin is trimmed, because
# destroying instances under a live timing graph crashed the tool.
proc bypass_delay {delay} {
  set output [[$delay findITerm Y] getNet]
  set source [[$delay findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $delay} continue
    $iterm disconnect
    $iterm connect $source
  }
  [$delay findITerm A] disconnect
  [$delay findITerm Y] disconnect
  lappend ::idle_delays $delay $output
}

proc pin_error {measured scene clock target} {
  sta::arrivals_invalid
  set arrival [pin_clock_arrival [sta_pin $measured] $scene $clock]
  if {$arrival eq ""} {
    utl::error FLW 61 "clock trim: no clock arrives at $measured"
  }
  return [expr {$arrival - $target}]
}

# one measured pin an instance or port that the schedule moves
set block [ord::get_db_block]
set entries {}
foreach {pattern offset} [read_schedule $cts(schedule)] {
  if {[string first / $pattern] < 0} {
    lappend entries $pattern $offset
    continue
  }
  set seen {}
  foreach pin [get_pins $pattern] {
    set name [get_full_name $pin]
    set inst [[$block findITerm $name] getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    lappend entries $name $offset
  }
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
if {$routed} {
  global_route -start_incremental
}

# Tree buffers whose register or macro clock pins see more slew than the tree allows are sized
# first, so that the scheduled pins are trimmed against the final tree; the schedule's own chains
# are left to the trim, and slew at buffer inputs inside the tree is not limited.
set upsized 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_iterm $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  if {[lsearch -exact $cts(buffers) [[$inst getMaster] getName]] < 0} continue
  if {[regexp {^clock_(chain|offset|trim|shape)_} [$inst getName]]} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    set pin [get_pins -quiet [$iterm getName]]
    if {![llength $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > $cts(trim_leaf_slew)} {
    utl::info FLW 63 [format "clock trim: %s drives %.1f ps of slew from %s" [$net getName] $worst [$inst getName]]
    if {$routed} {
      $inst swapMaster [[ord::get_db] findMaster $cts(root_buffer)]
      incr upsized
    }
  }
}

# Size the buffers nearest each pin that is off its offset by more than the tolerance. Every
# offset counts from the mean of the top's core_clk registers, as the flat check counts them.
sta::worst_slack_cmd max
set reference [lindex $cts(delayed_clocks) 0]
set mean [register_mean $reference $scene]
set rows {}
foreach {measured offset} $entries {
  set clock [arriving_clock [sta_pin $measured]]
  set target [expr {$mean + $offset}]
  set error [pin_error $measured $scene $clock $target]
  set first $error
  set changes {}
  if {$routed && abs($error) > $cts(trim_tolerance)} {
    foreach cell [lrange [trim_cells $measured] 0 [expr {$cts(trim_depth) - 1}]] {
      set master [$cell getMaster]
      foreach name $cts(offset_masters) {
        $cell swapMaster [[ord::get_db] findMaster $name]
        set trial [pin_error $measured $scene $clock $target]
        if {abs($trial) < abs($error)} {
          set error $trial
          set master [$cell getMaster]
        }
      }
      $cell swapMaster $master
      lappend changes [$cell getName]:[$master getName]
      if {abs($error) <= $cts(trim_tolerance) / 2.0} break
    }
    set error [pin_error $measured $scene $clock $target]

    # A pin still early gets delay cells ahead of its buffer, since a smaller buffer on a light
    # load is hardly slower: the cfg_clk gate's offset buffer gained 1 ps from BUFx4 to BUFx2.
    set cell [lindex [trim_cells $measured] 0]
    while {$error < -$cts(trim_tolerance) && [llength $changes] < 8} {
      set delay [insert_delay $cell [lindex $cts(trim_delay_cells) 0] [incr ::trim_index]]
      set best ""
      foreach master $cts(trim_delay_cells) {
        $delay swapMaster [[ord::get_db] findMaster $master]
        set trial [pin_error $measured $scene $clock $target]
        if {$best eq "" || abs($trial) < abs([lindex $best 1])} {
          set best [list $master $trial]
        }
      }
      if {abs([lindex $best 1]) >= abs($error)} {
        bypass_delay $delay
        set error [pin_error $measured $scene $clock $target]
        break
      }
      $delay swapMaster [[ord::get_db] findMaster [lindex $best 0]]
      set cell $delay
      lappend changes [$cell getName]:[lindex $best 0]
      set error [pin_error $measured $scene $clock $target]
    }
  }
  utl::info FLW 62 [format "clock trim %s (%s): %.1f ps off %s%+g before, %.1f after %s" $measured $clock $first \
    $reference $offset $error [join $changes " "]]
  lappend rows [list $measured $clock $offset $first $error]
}

set handle [open $build/reports/$tag.tsv w]
puts $handle "pin\tclock\tplanned_ps\tbefore_ps\tafter_ps"
foreach row $rows {
  puts $handle [join [list {*}[lrange $row 0 2] [format %.1f [lindex $row 3]] [format %.1f [lindex $row 4]]] \t]
}
close $handle
# before detailed routing, the electrical limits in the same single-corner view
if {!$routed} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set log [utl::teeStringEnd]
  set handle [open $build/reports/$tag.electrical.rpt w]
  puts $handle $log
  close $handle
  utl::info FLW 65 "clock trim: [regexp -all {VIOLATED} $log] slew, capacitance or fanout violations at $scene"
  exit
}

foreach {delay net} $::idle_delays {
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
}

# only the resized cells move, and only their nets are routed again
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 64 "clock trim: $upsized leaf drivers sized, [dict size $touched] nets routed again"
global_route -end_incremental
if {[dict size $touched]} {
  detailed_route -droute_end_iter $route(end_iteration) -output_drc $build/reports/${tag}_drc.rpt -verbose 1
}
check_placement -verbose
save_checkpoint $build/$target_db.odb
