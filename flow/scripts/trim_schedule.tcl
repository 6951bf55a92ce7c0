source $::env(FLOW_DIR)/scripts/schedule.tcl

# The schedule was built on placement estimates, and the routed tree lands up to 25 ps
# away from it. Each scheduled core_clk pin is measured on the routed parasitics at the slow
# corner and its offset buffer and repeaters are sized again; the ECO then places and routes
# the resized cells. Forwarded and generated clocks are left out, since a session with two
# corners gives them mixed latencies.
proc chain_above {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_iterm $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match clock_chain_* [$inst getName]]} break
    set chain [linsert $chain 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

proc trim_schedule {} {
  global cts eco trial_nets
  set block [ord::get_db_block]
  set scene [lindex $cts(corners) 0]
  set trial_nets {}
  set ::schedule_full_update 1
  set mean [register_mean core_clk $scene]
  foreach {pattern offset} [read_schedule $cts(schedule)] {
    if {[string first / $pattern] < 0} continue
    foreach pin [get_pins $pattern] {
      set name [get_full_name $pin]
      set iterm [$block findITerm $name]
      set driver [driver_iterm [$iterm getNet]]
      if {$driver eq ""} continue
      set buffer [$driver getInst]
      if {![string match clock_offset_* [$buffer getName]]} continue
      if {[pin_clock_arrival $pin $scene core_clk] eq ""} continue
      set target [expr {$mean + $offset}]
      set before [pin_clock_arrival $pin $scene core_clk]
      if {abs($before - $target) <= $cts(offset_tolerance) / 2.0} continue
      set chain [chain_above [$buffer findITerm A]]
      set error [size_chain $chain $buffer $name $scene $target core_clk]

      # a weak offset buffer on a heavy pin breaks the clock slew limit: step it up
      foreach master $cts(offset_masters) {
        if {[get_property $pin slew_max] <= $eco(trim_slew)} break
        set stronger [[ord::get_db] findMaster $master]
        if {[$stronger getWidth] <= [[$buffer getMaster] getWidth]} continue
        $buffer swapMaster $stronger
        offset_error $name $scene $target core_clk
      }
      utl::info FLW 51 [format "trim %s: %.1f to %.1f ps against %.1f, %s, slew %.1f ps" $name $before \
        [pin_clock_arrival $pin $scene core_clk] $target [[$buffer getMaster] getName] [get_property $pin slew_max]]
    }
  }
}
trim_schedule

# In shift the test clock enters every link clock port too, and the link clocks reach the
# partitions straight from their ports, about 200 ps before the core clock's taps, so the
# partitions' crossings and link scan chains would see that skew. A chain of buffers before
# each partition's link clock pin brings it level with the partition's core clock pin at
# both corners.
proc balance_clock_pin {pin reference} {
  global eco
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin]
  set location [clamp_to_core {*}[clear_of_blocks {*}[pin_location $pin]]]
  set name [regsub -all {[^A-Za-z0-9]+} $pin _]
  set clock [get_name [lindex [get_property [get_pins $pin] clocks] 0]]
  set cells {}
  set error [balance_error $pin $reference $clock]
  while {[lindex $error 1] < 0 && [llength $cells] < $eco(balance_limit)} {
    set net [$iterm getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $eco(balance_buffer)] \
      clock_balance_${name}_[expr {[llength $cells] + 1}]]
    set output [odb::dbNet_create $block [$cell getName]_clk]
    $output setSigType CLOCK
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $iterm connect $output
    foreach supply {VDD VSS} {
      [$cell findITerm $supply] connect [$block findNet $supply]
    }
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
    lappend cells $cell
    set error [balance_error $pin $reference $clock]
  }

  # the last buffer sized for the least error at either corner
  if {[llength $cells]} {
    set last [lindex $cells end]
    set best [list [lindex $error 0] [$last getMaster]]
    foreach master $eco(balance_masters) {
      $last swapMaster [[ord::get_db] findMaster $master]
      set trial [lindex [balance_error $pin $reference $clock] 0]
      if {$trial < [lindex $best 0]} {
        set best [list $trial [$last getMaster]]
      }
    }
    $last swapMaster [lindex $best 1]
    set error [balance_error $pin $reference $clock]
  }
  utl::info FLW 52 [format "balance %s: %d buffers, %s" $pin [llength $cells] [lindex $error 2]]
}

# Worst error over the corners, the slow corner's signed error, and a note of both. The new
# buffers stand together, so their nets are left without parasitics rather than estimated,
# which would replace the routed parasitics of the session.
proc balance_error {pin reference clock} {
  global cts
  sta::worst_slack_cmd max
  set worst 0.0
  set notes {}
  foreach scene $cts(corners) {
    set arrival [pin_clock_arrival [get_pins $pin] $scene $clock]
    set target [pin_clock_arrival [get_pins $reference] $scene core_clk]
    set signed [expr {$arrival - $target}]
    if {$scene eq [lindex $cts(corners) 0]} {
      set slow $signed
    }
    set worst [expr {max($worst, abs($signed))}]
    lappend notes [format "%s %.1f ps against %.1f" $scene $arrival $target]
  }
  return [list $worst $slow [join $notes ", "]]
}

if {[info exists eco(balance_pins)]} {
  foreach {pin reference} $eco(balance_pins) {
    balance_clock_pin $pin $reference
  }
}
