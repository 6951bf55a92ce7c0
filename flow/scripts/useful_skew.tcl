# Useful skew at the registers, for a closing pass (close.tcl, pass skew) on the routed database
# with its extraction, one corner loaded.
#
# A register whose data input misses close(skew_target) of setup slack, and whose own output
# paths have slack to give, is clocked later: its clock pin leaves its leaf net for a buffer of
# its own, fed from that leaf net and placed at the centre of the registers that it clocks. The
# registers of one leaf net share one buffer. Each buffer master in close(skew_cells) is tried in
# turn and timed; the one kept brings the group's worst data slack highest while the group's
# worst output slack stays at close(skew_launch_margin) or more and its worst hold slack at this
# corner at its data inputs at close(skew_hold_floor) or more, with the clock slew at
# its pins within cts(trim_leaf_slew), and with the clock of each register on a port path within
# close(skew_port_window) of the mean of its clock's port registers. A group that no master
# improves by 2 ps is left as it was.
# The search runs close(skew_rounds) times: in a later round a group that still misses is found
# on its own buffer's net and gets a second buffer behind the first.
#
# The trials keep the extraction as read: the new buffer's input has no wire on the leaf net and
# its output net has none, so a trial reads the buffer slightly fast; the next pass times the
# routed result on a new extraction.

# setup or hold slack of a pin in this corner, or "" where nothing is timed through it
proc skew_pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

# worst clock slew at a group's clock pins, in ps
proc skew_group_slew {names} {
  set worst 0.0
  foreach name $names {
    set slew [get_property [get_pins $name/CLK] slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# worst data, output and hold slack of a group of registers (names)
proc skew_group_slacks {names} {
  set data ""
  set output ""
  set hold ""
  foreach name $names {
    set d [skew_pin_slack [get_pins $name/D] max]
    set h [skew_hold_slack $name]
    set q [skew_pin_slack [skew_output_pin $name] max]
    foreach var {data output hold} value [list $d $q $h] {
      if {$value ne "" && ([set $var] eq "" || $value < [set $var])} {
        set $var $value
      }
    }
  }
  return [list $data $output $hold]
}

# Hold of a register at its data input. Mission mode times the scan input's hold as well, but a
# hold buffer there lengthens no mission path, so that is left to the hold passes that follow:
# counted here, the scan inputs, with 29 to 50 ps of hold at SS behind their chain neighbours,
# left 12 registers without room and 8 of 13 leaf groups unchanged on route-r10's second closing
# trim, read pointers missing by up to 26.9 ps among them, while their data inputs had 72 to 80.
proc skew_hold_slack {name} {
  return [skew_pin_slack [get_pins $name/D] min]
}

proc skew_output_pin {name} {
  set pin [get_pins -quiet $name/QN]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name/Q]
  }
  return $pin
}

# Registers on port paths: those that capture from an input port or launch to an output port,
# through logic only. Sign-off holds their clock pins within 5% of the period of their mean
# arrival (the port skew bar of the clocks check), so the pass may clock one later only while its
# pin stays within close(skew_port_window) of the mean of this clock's port registers. On
# repair-r5's top the pass, without this bound, clocked result FIFO 1's skid registers, which
# launch run_data, 65.4 ps after the mean at SS. Gives ::skew_port_limit(register), the latest
# clock arrival (ps) that the pass may give it.
proc skew_port_registers {} {
  global close
  array unset ::skew_port_limit
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set port_registers {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $sources} continue
    foreach cell [get_fanout -from $port -flat -endpoints_only -only_cells] {
      dict set port_registers [get_full_name $cell] 1
    }
  }
  foreach port [all_outputs] {
    foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells] {
      dict set port_registers [get_full_name $cell] 1
    }
  }
  set scene [lindex [sta::scenes] 0]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock_name] {
      if {[is_macro_pin $pin]} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $port_registers $name]} continue
      set arrival [pin_clock_arrival $pin $scene $clock_name]
      if {$arrival ne ""} {
        dict set arrivals $name $arrival
      }
    }
    if {![dict size $arrivals]} continue
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    dict for {name arrival} $arrivals {
      set ::skew_port_limit($name) [list $clock_name [expr {$mean + $close(skew_port_window)}]]
    }
    utl::info FLW 95 [format "useful skew: %d port registers of %s, mean %.1f ps, clocked at most %.1f ps" \
      [dict size $arrivals] $clock_name $mean [expr {$mean + $close(skew_port_window)}]]
  }
}

# whether every port register of a group keeps its clock arrival within its bound
proc skew_ports_within {names} {
  set scene [lindex [sta::scenes] 0]
  foreach name $names {
    if {![info exists ::skew_port_limit($name)]} continue
    lassign $::skew_port_limit($name) clock_name limit
    set arrival [pin_clock_arrival [get_pins $name/CLK] $scene $clock_name]
    if {$arrival eq "" || $arrival > $limit} {
      return 0
    }
  }
  return 1
}

# the registers that may be clocked later, grouped by their clock net: {net {name ...} ...}
proc skew_candidates {} {
  global close
  set block [ord::get_db_block]
  set groups {}
  foreach cell [all_registers -edge_triggered -cells] {
    set name [get_full_name $cell]
    # the database escapes the brackets of a bus register's name, so the instance is found from
    # the timing graph's cell
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst eq "" || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    set clock [$inst findITerm CLK]
    set data [$inst findITerm D]
    if {$clock eq "NULL" || $data eq "NULL" || [skew_output_pin $name] eq ""} continue
    set net [$clock getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    # only registers on a buffered leaf: not on a port, a clock gate's output or a divider
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set d [skew_pin_slack [get_pins $name/D] max]
    if {$d eq "" || $d >= $close(skew_target)} continue
    set q [skew_pin_slack [skew_output_pin $name] max]
    set h [skew_hold_slack $name]
    if {$q eq "" || $h eq ""} continue
    # room for at least a few ps of delay on both sides
    set room [expr {min($q - $close(skew_launch_margin), $h - $close(skew_hold_floor))}]
    if {$room < 5} {
      utl::info FLW 91 [format "useful skew: %s misses by %.1f ps, no room (output %.1f, hold %.1f ps)" \
        $name [expr {$close(skew_target) - $d}] $q $h]
      continue
    }
    set ::skew_inst($name) $inst
    dict lappend groups [$net getName] $name
  }
  return $groups
}

# a buffer between a leaf net and some of its register clock pins, at their centre
proc skew_insert {net names master} {
  set block [ord::get_db_block]
  for {set index [incr ::skew_index]} {[$block findInst useful_skew_$index] ne "NULL" ||
      [$block findNet useful_skew_${index}_clk] ne "NULL"} {incr index} {}
  set ::skew_index $index
  set name useful_skew_$index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [$block findNet $supply]
  }
  set sx 0
  set sy 0
  foreach reg $names {
    set iterm [$::skew_inst($reg) findITerm CLK]
    $iterm disconnect
    $iterm connect $output
    lassign [$::skew_inst($reg) getLocation] x y
    incr sx $x
    incr sy $y
  }
  $buffer setLocation [expr {$sx / [llength $names]}] [expr {$sy / [llength $names]}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# undo skew_insert: the clock pins back on the leaf net; the buffer is kept unconnected until the
# session ends, since destroying instances under a live timing graph crashed the tool
proc skew_remove {buffer net names} {
  set block [ord::get_db_block]
  set output [[$buffer findITerm Y] getNet]
  foreach reg $names {
    set iterm [$::skew_inst($reg) findITerm CLK]
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  lappend ::skew_idle $buffer $output
}

# Returns the leaf nets whose loads changed.
proc useful_skew {tag} {
  global close build cts
  set block [ord::get_db_block]
  set ::skew_index 0
  set ::skew_idle {}
  set changed {}
  set rows {}
  set groups_seen 0
  skew_port_registers
  for {set round 1} {$round <= $close(skew_rounds)} {incr round} {
    set groups [skew_candidates]
    incr groups_seen [dict size $groups]
    # worst group first
    set order {}
    dict for {net names} $groups {
      lappend order [list [lindex [skew_group_slacks $names] 0] $net]
    }
    set moved 0
    foreach entry [lsort -real -index 0 $order] {
      set net_name [lindex $entry 1]
      set names [dict get $groups $net_name]
      set net [$block findNet $net_name]
      lassign [skew_group_slacks $names] data output hold
      set best ""
      set best_data $data
      foreach master $close(skew_cells) {
        set buffer [skew_insert $net $names $master]
        lassign [skew_group_slacks $names] trial_data trial_output trial_hold
        set trial_slew [skew_group_slew $names]
        set trial_ports [skew_ports_within $names]
        skew_remove $buffer $net $names
        if {$trial_output < $close(skew_launch_margin) || $trial_hold < $close(skew_hold_floor)
            || $trial_slew > $cts(trim_leaf_slew) || !$trial_ports} continue
        if {$trial_data > $best_data + 2.0} {
          set best $master
          set best_data $trial_data
        }
      }
      if {$best eq ""} {
        utl::info FLW 92 [format "useful skew, round %d: %s, %d registers at %.1f ps, left as they were" \
          $round $net_name [llength $names] $data]
        lappend rows [list $round $net_name [llength $names] none $data $data $output $output $hold $hold]
        continue
      }
      set buffer [skew_insert $net $names $best]
      lassign [skew_group_slacks $names] after_data after_output after_hold
      utl::info FLW 93 [format "useful skew, round %d: %s, %d registers behind %s (%s): data %.1f to %.1f ps, output %.1f to %.1f, hold %.1f to %.1f" \
        $round $net_name [llength $names] [$buffer getName] $best $data $after_data $output $after_output $hold $after_hold]
      lappend rows [list $round $net_name [llength $names] $best $data $after_data $output $after_output $hold $after_hold]
      lappend changed $net [[$buffer findITerm Y] getNet]
      incr moved
    }
    if {!$moved} break
  }
  foreach {buffer output} $::skew_idle {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  set handle [open $build/reports/$tag.skew.tsv w]
  puts $handle "round\tleaf_net\tregisters\tbuffer\tdata_before_ps\tdata_after_ps\toutput_before_ps\toutput_after_ps\thold_before_ps\thold_after_ps"
  foreach row $rows {
    puts $handle [join [list {*}[lrange $row 0 3] {*}[lmap value [lrange $row 4 end] {format %.1f $value}]] \t]
  }
  close $handle
  utl::info FLW 94 "useful skew: [expr {[llength $changed] / 2}] buffers for $groups_seen leaf groups in $close(skew_rounds) rounds at most"
  return $changed
}
