source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/clocks.tcl
source $::env(FLOW_DIR)/scripts/schedule.tcl
source $::env(FLOW_DIR)/scripts/reroute.tcl
source $::env(FLOW_DIR)/scripts/useful_skew.tcl
set ::clock_tree_built 1

# Closing passes on the routed and trimmed database, one mode and one corner a session, each
# timed on the extraction of its input as sign-off times the layout:
#   electrical  nets whose loads see more slew than the limit less the margin get their loads split
#               among buffers near them (the routed repair's estimate missed a 92-pin net whose
#               route reached 378 ps at its far loads in signoff-r7)
#   func        setup repair at the slow corner, hold repair at every corner
#   skew        registers that miss setup clocked later where their own output paths have slack
#               to give (flow/scripts/useful_skew.tcl)
#   shift       hold repair of the scan paths, with the clock gates that scan_en holds open
#               passing the test clock (OpenSTA passes no rising edge through an ICG whose SE is
#               held at 1, which left the AXI4-Lite registers' scan inputs unrepaired)
# A pass that finds nothing to mend writes its input again unchanged.
set source $::env(FLOW_CLOSE_IN)
set target $::env(FLOW_CLOSE_OUT)
set pass $::env(FLOW_CLOSE_PASS)
set scene $::env(FLOW_CLOSE_CORNER)
set tag close_${pass}_$scene

# One corner loaded: the generated clocks' latencies are right, so their paths are repaired too.
# The extraction is read before the constraints, as sign-off reads it: read after them, on
# estimated wires, the register-mean reference of the port budgets was a register 12.4 ps later
# than sign-off's (route-r5), which made the flow's view of every port path that much pessimistic
# for setup and optimistic for hold.
set cts(hold_skip_clocks) {}
load_corners $build/$source.odb $scene $build/$source.spef
set_propagated_clock [all_clocks]
set_layers

if {$pass eq "shift"} {
  set opened 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set enable [get_pins [get_full_name $cell]/SE]
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      set_case_analysis 0 $enable
      incr opened
    }
  }
  utl::info FLW 70 "close: $opened clock gates held open by scan_en pass the test clock"
  # The heads of the core_clk chains get more hold at this corner (close(scan_in_margin)): flat
  # timing counts the scan ports from the register mean of the whole chip, which lies before the
  # top's by a different amount at each corner (scripts/reference_offset.tcl).
  if {[info exists close(scan_in_margin)]} {
    lassign $close(scan_in_margin) pattern margins
    if {![dict exists $margins $scene]} {
      utl::error FLW 80 "close: close(scan_in_margin) gives no margin at $scene"
    }
    set margin [dict get $margins $scene]
    set period [get_property [get_clocks test_clk] period]
    create_clock -name scan_in_hold -period $period
    set_input_delay -add_delay -min [expr {[mean_clock_arrival test_clk] - $margin}] -clock scan_in_hold \
      [get_ports $pattern]
    utl::info FLW 81 "close: $margin ps more hold at {$pattern} at $scene"
  }
}
report_corner_slack ${tag}_before
# FLOW_CLOSE_MEASURE: the figures above only (flow/scripts/setup_rounds.sh), nothing written
if {[info exists ::env(FLOW_CLOSE_MEASURE)] && $::env(FLOW_CLOSE_MEASURE) eq "1"} {
  exit
}

set block [ord::get_db_block]
set before [placement_snapshot]

# loads of a net split among buffers, each placed at the centre of its share
proc split_loads {net count} {
  global close
  set block [ord::get_db_block]
  set driver [driver_iterm $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $iterm $x $y]
    }
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set share [expr {int(ceil([llength $loads] / double($count)))}]
  regexp {_ASAP7_75t_\w+$} [[[$driver getInst] getMaster] getName] flavor
  set master [[ord::get_db] findMaster [regsub {_ASAP7_75t_\w+$} $close(split_buffer) $flavor]]
  set made {}
  for {set first 0} {$first < [llength $loads]} {incr first $share} {
    set group [lrange $loads $first [expr {$first + $share - 1}]]
    set name [$net getName]_split[llength $made]
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach supply {VDD VSS} {
      [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    set sx 0
    set sy 0
    foreach load $group {
      lassign $load iterm x y
      $iterm disconnect
      $iterm connect $output
      incr sx $x
      incr sy $y
    }
    $buffer setLocation [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    lappend made $name
  }
  return $made
}

global_route -start_incremental
set changed 0
set skew_nets {}
if {$pass eq "skew"} {
  set skew_nets [useful_skew $tag]
  if {[llength $skew_nets]} {
    incr changed
  }
} elseif {$pass eq "electrical"} {
  # every load over the limit less the margin, in this corner's view
  set limit [expr {$close(max_slew) * (1.0 - $close(slew_margin) / 100.0)}]
  set_max_transition $limit [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set log [utl::teeStringEnd]
  set nets {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $log] {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    # A tie cell's net never switches, so its slew times nothing. Each macro's tied pins have a
    # tie cell of their own from the floorplan, and buffers there would only add cells.
    set driver [driver_iterm $net]
    if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    dict set nets [$net getName] $net
  }
  dict for {name net} $nets {
    set fanout [expr {[llength [$net getITerms]] - 1}]
    if {$fanout < $close(split_fanout)} {
      utl::warn FLW 71 "close: $name drives $fanout loads over the slew limit less the margin, left to sign-off"
      continue
    }
    set count [expr {max(2, int(ceil($fanout / double($close(split_fanout)))))}]
    set made [split_loads $net $count]
    utl::info FLW 72 "close: $name, $fanout loads split among [llength $made] buffers"
    incr changed
  }
} else {
  set slack(max) [scene_slack $scene max]
  set slack(min) [scene_slack $scene min]
  if {$pass eq "func" && $scene eq [lindex $cts(corners) 0] && $slack(max) ne "" && $slack(max) < $eco(slack_margin)} {
    # A mission pass after a shift pass leaves the hold buffers (hold<N>) as they are: close 10 of
    # route-r5b met its -16.1 ps at SS by moving all nine hold buffers of the scan_in[18] path to
    # SLVT, which took 14 ps each off the shift hold that the shift passes had bought, and flat
    # shift hold at SS then missed by 7.5 ps with no shift pass after it.
    # The stages after the closing passes (the setup rounds, flow/scripts/setup_rounds.sh) follow
    # their shift passes and the heads pass.
    set kept {}
    if {[regexp {^7_4_close([0-9]+)$} $target -> index]} {
      set after_shift [expr {[lsearch -glob [lrange $close(passes) 0 [expr {$index - 2}]] shift:*] >= 0}]
    } else {
      set after_shift 1
    }
    if {$after_shift} {
      foreach inst [$block getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
          lappend kept [$inst getName]
        }
      }
      if {[llength $kept]} {
        set_dont_touch [get_cells $kept]
      }
      utl::info FLW 82 "close: [llength $kept] hold buffers kept as they are in the setup repair"
    }
    # the closing passes aim further above zero than the routed repair (close(setup_margin)),
    # since the routing of their changes takes some of the gain back
    set margin [expr {[info exists close(setup_margin)] ? $close(setup_margin) : $eco(setup_margin)}]
    repair_timing -setup -setup_margin $margin -sequence $eco(setup_moves) -skip_last_gasp
    if {[llength $kept]} {
      unset_dont_touch [get_cells $kept]
    }
    incr changed
  }
  if {$slack(min) ne "" && $slack(min) < $eco(hold_margin)} {
    repair_hold $eco(hold_margin)
    incr changed
  }
}

utl::info FLW 83 "close: $tag, $changed repairs"
legalise_and_reroute $before $tag $skew_nets
save_checkpoint $build/$target.odb
