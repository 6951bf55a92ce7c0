# skew schedule rows: pin or port pattern, offset against the mean register latency, reason
proc read_schedule {file} {
  set rows {}
  set handle [open $file]
  gets $handle
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line "\t"] pattern offset
    lappend rows $pattern $offset
  }
  close $handle
  return $rows
}

# Take the scheduled pins off their clock nets before the tree. A port keeps its buffer, which
# the tree builder would otherwise take for the root's; an instance pin gets a buffer of its own.
proc detach_clock_pins {schedule} {
  global cts
  set block [ord::get_db_block]
  set detached {}
  foreach {pattern offset} $schedule {
    if {[string first / $pattern] < 0} {
      set driver ""
      foreach iterm [[[$block findBTerm $pattern] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend detached [list $pattern $offset [$iterm getNet] $iterm [$driver getName]/Y]
          $iterm disconnect
        }
      }
      continue
    }
    set groups {}
    foreach pin [get_pins $pattern] {
      set iterm [$block findITerm [get_full_name $pin]]
      dict lappend groups [[$iterm getInst] getName] $iterm
    }
    if {![dict size $groups]} {
      utl::error FLW 33 "skew schedule: $pattern matches no pin"
    }
    dict for {inst_name iterms} $groups {
      set first [lindex $iterms 0]
      set root [$first getNet]
      set box [$first getBBox]
      foreach iterm $iterms {
        $iterm disconnect
      }
      set name clock_offset_[regsub -all {[^A-Za-z0-9]+} $inst_name _]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(offset_buffer)] $name]
      set net [odb::dbNet_create $block $name]
      $net setSigType CLOCK
      foreach iterm $iterms {
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      foreach supply {VDD VSS} {
        [$buffer findITerm $supply] connect [$block findNet $supply]
      }
      lassign [clamp_to_core [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend detached [list $pattern $offset $root [$buffer findITerm A] \
        $inst_name/[[$first getMTerm] getName]]
    }
  }
  return $detached
}

proc clamp_to_core {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin] + 2000, min([$core xMax] - 2000, $x))}]
  set y [expr {max([$core yMin] + 2000, min([$core yMax] - 2000, $y))}]
  return [list $x $y]
}

proc sta_pin {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

# nets of a built tree below its root net, through buffers only
proc tree_nets {root} {
  set nets [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_offset_* [$inst getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]]} continue
      lappend nets [$output getNet]
      lappend queue [$output getNet]
    }
  }
  return $nets
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_clock {net} {
  set driver [driver_iterm $net]
  if {$driver eq ""} {
    return [get_name [get_clocks [[lindex [$net getBTerms] 0] getName]]]
  }
  set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $name} {
        return [get_name $clock]
      }
    }
  }
  utl::error FLW 34 "no clock is defined at [$net getName]"
}

# Hang each detached pin on the tree net that brings it nearest its offset from the mean
# register latency at the slow corner, then size its buffer to close the rest. The buffer
# stands beside the tap and drives the long wire, which keeps the tap net short. The tree
# builder ignores set_clock_latency on pins.
proc attach_clock_pins {detached} {
  global cts trial_nets
  set scene [lindex $cts(corners) 0]
  foreach entry $detached {
    lassign $entry pattern offset root input measured
    set clock [net_clock $root]
    set target [expr {[register_mean $clock $scene] + $offset}]
    set inst [$input getInst]
    set own [string match clock_offset_* [$inst getName]]
    lassign [pin_location $measured] x y
    sta::worst_slack_cmd max
    set ranked {}
    foreach net [tree_nets $root] {
      set driver [driver_iterm $net]
      if {$driver eq ""} {
        set arrival 0.0
        set origin [pin_location [[lindex [$net getBTerms] 0] getName]]
      } else {
        set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
        set arrival [pin_clock_arrival [get_pins $name] $scene]
        set origin [pin_location $name]
      }
      if {$arrival eq ""} continue
      set distance [expr {(abs([lindex $origin 0] - $x) + abs([lindex $origin 1] - $y)) / 1000.0}]
      set predicted [expr {$arrival + $cts(offset_allowance) + $distance * $cts(offset_wire_delay)}]
      lappend ranked [list [expr {abs($predicted - $target)}] $net $origin]
    }
    set ranked [lsort -real -index 0 $ranked]
    set best [lrange [lindex $ranked 0] 0 2]
    foreach candidate [lrange $ranked 0 [expr {$cts(offset_trials) - 1}]] {
      lassign $candidate predicted net origin
      if {[$input getNet] ne "NULL"} {
        set old [$input getNet]
        $input disconnect
        est::estimate_parasitic_net [get_nets [$old getName]]
      }
      $input connect $net
      set trial_nets [list $net [[$inst findITerm Y] getNet]]
      if {$own} {
        $inst setLocation {*}[clamp_to_core {*}$origin]
      }
      set error [offset_error $measured $scene $target]
      if {$error < [lindex $best 0] || [lindex $best 1] ne $net && $candidate eq [lindex $ranked 0]} {
        set best [list $error $net $origin]
      }
    }
    lassign $best error net origin
    set old [$input getNet]
    if {$old ne "NULL"} {
      $input disconnect
      est::estimate_parasitic_net [get_nets [$old getName]]
    }
    $input connect $net
    set trial_nets [list $net [[$inst findITerm Y] getNet]]

    # a port keeps its own buffer
    if {$own} {
      $inst setLocation {*}[clamp_to_core {*}$origin]
    }
    if {$own && [llength $cts(offset_masters)]} {
      set master [$inst getMaster]
      foreach name $cts(offset_masters) {
        $inst swapMaster [[ord::get_db] findMaster $name]
        set trial [offset_error $measured $scene $target]
        if {$trial < $error} {
          set error $trial
          set master [$inst getMaster]
        }
      }
      $inst swapMaster $master
      offset_error $measured $scene $target
    }
  }
  estimate_parasitics -placement

  # the taps load the tree and move its mean, so the buffers are sized again against the final mean
  set means {}
  foreach entry $detached {
    lassign $entry pattern offset root input measured
    set clock [net_clock $root]
    if {![dict exists $means $clock]} {
      dict set means $clock [register_mean $clock $scene]
    }
    set target [expr {[dict get $means $clock] + $offset}]
    set inst [$input getInst]
    set trial_nets [list [$input getNet] [[$inst findITerm Y] getNet]]
    if {[string match clock_offset_* [$inst getName]] && [llength $cts(offset_masters)]} {
      set master [$inst getMaster]
      set error [offset_error $measured $scene $target]
      foreach name $cts(offset_masters) {
        $inst swapMaster [[ord::get_db] findMaster $name]
        set trial [offset_error $measured $scene $target]
        if {$trial < $error} {
          set error $trial
          set master [$inst getMaster]
        }
      }
      $inst swapMaster $master
      offset_error $measured $scene $target
    }
    sta::worst_slack_cmd max
    utl::info FLW 35 [format "schedule %s: tap %s through %s, %.1f ps against %.1f planned" $measured \
      [[$input getNet] getName] [[$inst getMaster] getName] [pin_clock_arrival [sta_pin $measured] $scene] $target]
  }
}

# a pin's or port's place in database units
proc pin_location {name} {
  set block [ord::get_db_block]
  if {[string first / $name] < 0} {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  } else {
    set box [[$block findITerm $name] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Only the tap net and the buffer's own net are estimated again, since a full estimate for
# each trial would take seconds.
proc offset_error {measured scene target} {
  global trial_nets
  foreach net $trial_nets {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
  sta::worst_slack_cmd max
  set arrival [pin_clock_arrival [sta_pin $measured] $scene]
  if {$arrival eq ""} {
    utl::error FLW 37 "schedule: no clock arrives at $measured"
  }
  return [expr {abs($arrival - $target)}]
}
