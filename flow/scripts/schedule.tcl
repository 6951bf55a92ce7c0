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
      set input [shape_offset $pattern $buffer $x $y]
      lappend detached [list $pattern $offset $root $input $inst_name/[[$first getMTerm] getName]]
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
    return [sta::get_port_pin [get_ports $name]]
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
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {[string match clock_offset_* [$inst getName]] || [string match clock_chain_* [$inst getName]]} continue
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]]} continue
      lappend nets [$output getNet]
      lappend queue [$output getNet]
    }
  }
  return $nets
}

# The far partitions and macro columns cannot be reached by the register mean minus their
# offset, since a repeated wire from the root takes longer. Buffers between the first branch of
# the tree and its loads delay every register by cts(tree_delay), and the far pins tap above them.
proc delay_tree {root} {
  global cts
  set block [ord::get_db_block]
  set scene [lindex $cts(corners) 0]
  set clock [net_clock $root]
  set before [register_mean $clock $scene]
  set net $root
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  set driver [driver_iterm $net]
  set location [pin_location [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set master [[ord::get_db] findMaster $cts(tree_delay_buffer)]
  set mean $before
  set stage 0
  while {$mean - $before < $cts(tree_delay) && $stage < 8} {
    incr stage
    set name clock_delay_${clock}_$stage
    set buffer [odb::dbInst_create $block $master $name]
    set next [odb::dbNet_create $block $name]
    $next setSigType CLOCK
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $next
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    foreach supply {VDD VSS} {
      [$buffer findITerm $supply] connect [$block findNet $supply]
    }
    $buffer setLocation {*}[clamp_to_core {*}[clear_of_blocks {*}$location]]
    $buffer setPlacementStatus PLACED
    set net $next
    estimate_parasitics -placement
    set mean [register_mean $clock $scene]
  }
  utl::info FLW 39 [format "tree delay %s: %d buffers after %s, register mean %.1f to %.1f ps" $clock $stage     [[$driver getInst] getName] $before $mean]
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
# register latency at the slow corner. The offset buffer stays beside its pin, and a chain of
# repeaters carries the clock from the tap to it, one every cts(offset_segment) um, so that no
# buffer drives a long wire; the tap net only gains one short branch. Candidate taps are ranked
# by their driver's arrival plus a linear estimate of the chain, and the best few are built and
# measured. The last buffer is then sized to close the rest. The tree builder ignores
# set_clock_latency on pins.
proc attach_clock_pins {detached} {
  global cts trial_nets
  set ::schedule_full_update 0
  set scene [lindex $cts(corners) 0]
  foreach clock $cts(delayed_clocks) {
    foreach entry $detached {
      if {[net_clock [lindex $entry 2]] eq $clock} {
        delay_tree [lindex $entry 2]
        break
      }
    }
  }
  # a generated clock's latency is read right only after a full estimate
  set index 0
  set previous ""
  foreach entry $detached {
    set clock [net_clock [lindex $entry 2]]
    if {$clock ne $previous} {
      estimate_parasitics -placement
      set previous $clock
    }
    place_tap $entry $index [expr {[register_mean $clock $scene] + [lindex $entry 1]}]
    incr index
  }
  estimate_parasitics -placement

  # The taps load the tree and move its mean. Each pin is sized again against the final mean,
  # and a pin still off by more than the tolerance gets its tap chosen again.
  set ::schedule_full_update 1
  set means {}
  set index 0
  foreach entry $detached {
    lassign $entry pattern offset root input measured
    set clock [net_clock $root]
    if {![dict exists $means $clock]} {
      dict set means $clock [register_mean $clock $scene]
    }
    if {$cts(offset_passes) < 2} break
    set target [expr {[dict get $means $clock] + $offset}]
    set inst [$input getInst]
    set trial_nets [list [$input getNet] [[$inst findITerm Y] getNet]]
    set error [size_chain [chain_of $index] $inst $measured $scene $target [net_clock $root]]
    if {$error > $cts(offset_tolerance)} {
      place_tap $entry $index $target {0 1}
    }
    incr index
  }
  utl::info FLW 40 "schedule: [remove_idle_repeaters] idle repeaters removed"
  source $::env(FLOW_DIR)/scripts/rename_clock_nets.tcl
  rename_clock_nets
  estimate_parasitics -placement
  foreach entry $detached {
    lassign $entry pattern offset root input measured
    set clock [net_clock $root]
    set target [expr {[register_mean $clock $scene] + $offset}]
    utl::info FLW 35 [format "schedule %s: through %s, %.1f ps against %.1f planned" $measured \
      [[[$input getInst] getMaster] getName] [pin_clock_arrival [sta_pin $measured] $scene \
      [net_clock $root]] $target]
  }
}

# Delay cells ahead of an offset buffer, for pins listed in cts(offset_shaping). A cell whose
# delay shrinks more from SS to FF than the tree's buffers do makes the pin's tap earlier for the
# same arrival at SS, so the pin arrives earlier against the register mean at FF: the request
# FIFOs' write ports then need less hold from the pin at FF without losing setup at SS. Returns
# the input that the chain from the tap drives.
proc shape_offset {pattern buffer x y} {
  global cts shaped_offsets
  set input [$buffer findITerm A]
  if {![info exists cts(offset_shaping)] || ![dict exists $cts(offset_shaping) $pattern]} {
    return $input
  }
  set block [ord::get_db_block]
  set step 0
  foreach master [lreverse [dict get $cts(offset_shaping) $pattern]] {
    incr step
    set name clock_shape_[string range [$buffer getName] 13 end]_$step
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
    $input connect $net
    foreach supply {VDD VSS} {
      [$cell findITerm $supply] connect [$block findNet $supply]
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    dict set shaped_offsets $name $buffer
    set input [$cell findITerm A]
  }
  return $input
}

# choose the tap of one scheduled pin, build its chain and size it
proc place_tap {entry index target {extras 0}} {
  global cts
  set scene [lindex $cts(corners) 0]
  lassign $entry pattern offset root input measured
  set clock [net_clock $root]
  set inst [$input getInst]
  set destination [inst_center $inst]
  set ranked {}
  foreach net [tree_nets $root] {
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      set arrival 0.0
      set origin [pin_location [[lindex [$net getBTerms] 0] getName]]
    } else {
      set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
      set arrival [pin_clock_arrival [get_pins $name] $scene [net_clock $root]]
      set origin [pin_location $name]
    }
    if {$arrival eq ""} continue
    set distance [expr {(abs([lindex $origin 0] - [lindex $destination 0]) \
      + abs([lindex $origin 1] - [lindex $destination 1])) / 1000.0}]
    set predicted [expr {$arrival + $cts(offset_allowance) + $distance * $cts(offset_wire_delay)}]
    lappend ranked [list [expr {abs($predicted - $target)}] $net $origin $distance $predicted]
  }
  set ranked [lsort -real -index 0 $ranked]

  # The first trial shows how far the linear chain estimate is off for this pin, and the
  # candidates are ranked again with that bias; the estimate ran late at the FIFO columns.
  lassign [lindex $ranked 0] -> net origin distance predicted
  build_chain $input $net $origin $destination clock_chain_$index
  offset_error $measured $scene $target $clock
  set bias [expr {[pin_clock_arrival [sta_pin $measured] $scene $clock] - $predicted}]
  set reranked {}
  foreach candidate $ranked {
    lassign $candidate -> net origin distance predicted
    lappend reranked [list [expr {abs($predicted + $bias - $target)}] $net $origin $distance $predicted]
  }
  set ranked [lsort -real -index 0 $reranked]
  set best ""
  foreach candidate [lrange $ranked 0 [expr {$cts(offset_trials) - 1}]] {
    lassign $candidate predicted net origin
    foreach extra $extras {
      build_chain $input $net $origin $destination clock_chain_$index $extra
      set error [offset_error $measured $scene $target $clock]
      if {$best eq "" || $error < [lindex $best 0]} {
        set best [list $error $net $origin [lindex $candidate 3] $extra]
      }
    }
  }
  lassign $best error net origin distance extra
  set chain [build_chain $input $net $origin $destination clock_chain_$index $extra]
  set error [size_chain $chain $inst $measured $scene $target $clock]
  utl::info FLW 38 [format "schedule %s: tap %s, %d repeaters over %.0f um, %.1f ps against %.1f" $measured \
    [$net getName] [llength $chain] $distance [pin_clock_arrival [sta_pin $measured] $scene $clock] $target]
}

# the repeaters of a chain in use, from the tap on
proc chain_of {index} {
  set block [ord::get_db_block]
  set chain {}
  set step 1
  while {[set repeater [$block findInst clock_chain_${index}_$step]] ne "NULL"} {
    if {[[$repeater findITerm A] getNet] ne "NULL"} {
      lappend chain $repeater
    }
    incr step
  }
  return $chain
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Connect an offset buffer's input to a tap net through repeaters spaced evenly on the line from
# the tap's driver to the buffer. The first stands at the tap, since a long stub on a tree net
# would slow every register below it. Repeaters are kept between trials and only rewired,
# because destroying instances under a live timing graph crashed the tool; the unused ones are
# removed once every pin is placed. Returns the repeaters in use; trial_nets gets every net
# whose wire changed.
proc build_chain {input tap origin destination prefix {extra 0}} {
  global cts trial_nets
  set block [ord::get_db_block]
  set trial_nets {}
  set old [$input getNet]
  if {$old ne "NULL"} {
    $input disconnect
  }
  set step 1
  while {[set repeater [$block findInst ${prefix}_$step]] ne "NULL"} {
    set upstream [[$repeater findITerm A] getNet]
    if {$upstream ne "NULL"} {
      [$repeater findITerm A] disconnect
      lappend trial_nets $upstream
    }
    incr step
  }
  if {$old ne "NULL"} {
    lappend trial_nets $old
  }
  foreach net [lsort -unique $trial_nets] {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }

  lassign $origin x0 y0
  lassign $destination x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0}]
  set count [expr {($distance > $cts(offset_stub) ? int(ceil($distance / $cts(offset_segment))) : 0) + $extra}]
  set master [[ord::get_db] findMaster $cts(offset_repeater)]
  set net $tap
  set repeaters {}
  set trial_nets [list $tap]
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step - 1) / $count}]
    set point [clear_of_blocks [expr {round($x0 + ($x1 - $x0) * $fraction)}] \
      [expr {round($y0 + ($y1 - $y0) * $fraction)}]]
    set name ${prefix}_$step
    set repeater [$block findInst $name]
    if {$repeater eq "NULL"} {
      set repeater [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      [$repeater findITerm Y] connect $output
      foreach supply {VDD VSS} {
        [$repeater findITerm $supply] connect [$block findNet $supply]
      }
    }
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
    $repeater setLocation {*}[clamp_to_core {*}$point]
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
    lappend trial_nets $net
  }
  $input connect $net
  set inst [$input getInst]
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL"} {
    lappend trial_nets $output
  }
  return $repeaters
}

# repeaters left without an input by the trials
proc remove_idle_repeaters {} {
  set block [ord::get_db_block]
  set idle {}
  foreach inst [$block getInsts] {
    if {[string match clock_chain_* [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
      lappend idle $inst
    }
  }
  foreach inst $idle {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  return [llength $idle]
}

# Size each repeater of a chain and the offset buffer in turn, keeping the size that brings
# the pin nearest its target.
proc size_chain {chain inst measured scene target clock} {
  global cts
  set error [offset_error $measured $scene $target $clock]
  global shaped_offsets
  set sized $chain
  if {[string match clock_offset_* [$inst getName]]} {
    lappend sized $inst
  } elseif {[info exists shaped_offsets] && [dict exists $shaped_offsets [$inst getName]]} {
    lappend sized [dict get $shaped_offsets [$inst getName]]
  }
  foreach cell [lreverse $sized] {
    set master [$cell getMaster]
    foreach name $cts(offset_masters) {
      $cell swapMaster [[ord::get_db] findMaster $name]
      set trial [offset_error $measured $scene $target $clock]
      if {$trial < $error} {
        set error $trial
        set master [$cell getMaster]
      }
    }
    $cell swapMaster $master
    set error [offset_error $measured $scene $target $clock]
    if {$error <= $cts(offset_tolerance) / 2.0} break
  }
  return $error
}

# a point outside every block and its halo, moved to the nearest edge of the block it falls in
proc clear_of_blocks {x y} {
  global floorplan
  set halo [expr {round($floorplan(macro_halo) * 1000) + 500}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set top [expr {[$box yMax] + $halo}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -real -index 0 $moves] 0] -> x y
  }
  return [list $x $y]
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
proc offset_error {measured scene target {clock ""}} {
  global trial_nets
  foreach net $trial_nets {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }

  # once the cfg_clk gate hangs on the tree, the generated clock's source paths go stale when
  # the tree above it is rewired, and an incremental update then crashed the tool
  if {$::schedule_full_update} {
    sta::arrivals_invalid
  }
  set arrival [pin_clock_arrival [sta_pin $measured] $scene $clock]
  if {$arrival eq ""} {
    utl::error FLW 37 "schedule: no clock arrives at $measured"
  }
  return [expr {abs($arrival - $target)}]
}
