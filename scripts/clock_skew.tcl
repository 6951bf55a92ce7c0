# one mode and one corner a session, because several corners in one session mix the clock latencies
set flat(script) clock_skew
source [file join [file dirname [info script]] flat_load.tcl]

set report_dir $flat(out)/clock_skew/$flat(mode)/$flat(corner)
if {$flat(clocks) ne "propagated"} {
  flat_stop "clock latencies need propagated clocks"
}

# skew schedule: pin pattern, planned offsets at SS and FF from the mean of the unscheduled core_clk registers, reason
set schedule_file [flat_setting SCHEDULE constraints/skew_schedule.tsv]
if {![file exists $schedule_file]} {
  flat_stop "no skew schedule at $schedule_file"
}
if {$flat(corner) ni {SS FF}} {
  flat_stop "the skew schedule plans SS and FF only, so there is no plan to judge at $flat(corner)"
}
set column [dict get {SS 1 FF 2} $flat(corner)]
# FF plan (specification, section Clock tree): offset_ff_ps is the FF offset of its base (ff_base:
# the register mean, whose offset is 0, or the pin of an earlier row) plus ff_ratio times its branch
# at SS (branch_ss_ps, measured once on release 1.1's routed tree; empty for the SS offset less the
# base's SS offset), rounded to 1 ps
set schedule {}
set departures 0
set handle [open $schedule_file]
set number 0
set index {}
set planned_ff {}
set planned_ss {}
while {[gets $handle line] >= 0} {
  incr number
  if {[string trim $line] eq "" || [string match #* $line]} continue
  set fields [split $line \t]
  if {[lindex $fields 0] eq "pin"} {
    if {[lrange $fields 0 3] ne {pin offset_ps offset_ff_ps reason}} {
      flat_stop "$schedule_file line $number: want the columns pin, offset_ps, offset_ff_ps and reason"
    }
    foreach name {ff_ratio ff_base branch_ss_ps} {
      set position [lsearch -exact $fields $name]
      if {$position < 0} {
        flat_stop "$schedule_file line $number: no column $name, which the FF rule needs"
      }
      dict set index $name $position
    }
    continue
  }
  if {![dict size $index]} {
    flat_stop "$schedule_file line $number: a row before the header"
  }
  if {[llength $fields] < 7 || ![string is double -strict [lindex $fields 1]] ||
      ![string is double -strict [lindex $fields 2]] || [string trim [lindex $fields 3]] eq ""} {
    flat_stop "$schedule_file line $number: want pin, offset_ps, offset_ff_ps, reason, ff_ratio, ff_base and\
      branch_ss_ps, tab-separated"
  }
  lassign $fields pattern offset offset_ff
  set ratio [lindex $fields [dict get $index ff_ratio]]
  set base [lindex $fields [dict get $index ff_base]]
  set branch [lindex $fields [dict get $index branch_ss_ps]]
  if {![string is double -strict $ratio] || $ratio <= 0 || $ratio > 1} {
    flat_stop "$schedule_file line $number ($pattern): ff_ratio '$ratio' is not a ratio between 0 and 1"
  }
  if {$base eq "mean"} {
    set base_ss 0.0
    set base_ff 0.0
  } elseif {[dict exists $planned_ff $base]} {
    set base_ss [dict get $planned_ss $base]
    set base_ff [dict get $planned_ff $base]
  } else {
    flat_stop "$schedule_file line $number ($pattern): ff_base '$base' is neither mean nor an earlier row's pin"
  }
  if {$branch eq ""} {
    set branch [expr {$offset - $base_ss}]
  } elseif {![string is double -strict $branch]} {
    flat_stop "$schedule_file line $number ($pattern): branch_ss_ps '$branch' is not a number"
  }
  set value [expr {$base_ff + $ratio * $branch}]
  set rule [expr {$value < 0 ? -round(-$value) : round($value)}]
  if {$offset_ff != $rule} {
    flat_fail "$schedule_file line $number ($pattern): offset_ff_ps $offset_ff departs from the FF rule,\
      which gives $rule ($base_ff + $ratio x $branch ps, rounded)"
    incr departures
  }
  dict set planned_ss $pattern $offset
  dict set planned_ff $pattern $offset_ff
  lappend schedule $pattern [lindex $fields $column]
}
close $handle
if {$departures} {
  flat_stop "$schedule_file departs from the FF rule"
}
puts "clock_skew: [expr {[llength $schedule] / 2}] scheduled pins from $schedule_file, planned at $flat(corner)"

# Scheduled registers: clocked later on purpose behind buffers of their own, so each offset counts
# from the input of its first buffer on the leaf, not from the register mean. The offsets at SS
# and FF are written in as numbers, and the buffers named in each row must still clock it.
set registers_file [flat_setting REGISTERS flow/skew_registers.tsv]
if {![file exists $registers_file]} {
  flat_stop "no register schedule at $registers_file"
}
set offset_column [dict get {SS offset_ps FF offset_ff_ps} $flat(corner)]
set registers {}
set index {}
set handle [open $registers_file]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  if {[string trim $line] eq "" || [string match #* $line]} continue
  set fields [split $line \t]
  if {[lindex $fields 0] eq "register"} {
    foreach name {register leaf buffers offset_ps offset_ff_ps} {
      set position [lsearch -exact $fields $name]
      if {$position < 0} {
        flat_stop "$registers_file line $number: no column $name"
      }
      dict set index $name $position
    }
    continue
  }
  if {![dict size $index]} {
    flat_stop "$registers_file line $number: a row before the header"
  }
  set row {}
  dict for {name position} $index {
    dict set row $name [lindex $fields $position]
  }
  if {![string is double -strict [dict get $row offset_ps]] || ![string is double -strict [dict get $row offset_ff_ps]]
      || ![llength [dict get $row buffers]] || [dict get $row leaf] eq ""} {
    flat_stop "$registers_file line $number: want a register, its leaf, its buffers and its offsets at SS and FF"
  }
  if {[dict exists $registers [dict get $row register]]} {
    flat_stop "$registers_file line $number: [dict get $row register] is scheduled twice"
  }
  dict set registers [dict get $row register] [list [dict get $row leaf] [dict get $row buffers] \
    [dict get $row $offset_column]]
}
close $handle
puts "clock_skew: [dict size $registers] scheduled registers from $registers_file, planned at $flat(corner)"

# late arrival of each clock's rising edge at a pin, in ps from the clock's own edge
proc clock_arrivals {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
      set latency [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
      if {![dict exists $found $clock] || $latency > [dict get $found $clock]} {
        dict set found $clock $latency
      }
    }
    $paths finish
  }
  return $found
}

# clock pins of every flop and macro, the partitions' included
sta::worst_slack_cmd max
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] [clock_arrivals $pin]
}
set handle [open $report_dir/sinks.tsv w]
puts $handle "pin\tclock\tlatency_ps"
dict for {name clocks} $sinks {
  dict for {clock latency} $clocks {
    puts $handle [format "%s\t%s\t%.1f" $name $clock $latency]
  }
}
close $handle
puts "clock_skew: [dict size $sinks] register clock pins"

# deliberate bad input: one core_clk register taken 300 ps later, as if on a leaf far behind the
# others, which the skew and the insertion limits must both refuse (at 200 ps, route-r11's first
# register by name reached 591.9 ps, inside the 595 ps insertion limit)
if {[flat_setting BAD_LATE_REGISTER 0] eq "1"} {
  foreach name [lsort [dict keys $sinks]] {
    set clocks [dict get $sinks $name]
    if {[dict exists $clocks core_clk] && ![dict exists $clocks cfg_clk]
        && ![dict exists $registers [file dirname $name]]} {
      dict set clocks core_clk [expr {[dict get $clocks core_clk] + 300.0}]
      dict set sinks $name $clocks
      puts "clock_skew: bad input, $name taken 300 ps later"
      break
    }
  }
}

# insertion delay from the top ports
set limits {core_clk 595 lnk_clk* 595 cfg_clk 714}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set latencies {}
  dict for {name clocks} $sinks {
    if {[dict exists $clocks $clock]} {
      lappend latencies [dict get $clocks $clock]
    }
  }
  if {![llength $latencies]} continue
  set latest [tcl::mathfunc::max {*}$latencies]
  set limit ""
  foreach {pattern value} $limits {
    if {[string match $pattern $clock]} {
      set limit $value
      break
    }
  }
  set verdict info
  if {$limit ne ""} {
    set verdict [expr {$latest > $limit ? "FAIL" : "ok"}]
  }
  flat_result "insertion $clock ([llength $latencies] pins)" [format "%.1f ps" $latest] \
    [expr {$limit eq "" ? $verdict : "$verdict (limit $limit)"}]
}

# deliberate bad input: every planned offset at this corner moved by 40 ps, or with an empty schedule the earliest
# register planned 40 ps off
set bad_schedule [expr {[flat_setting BAD_SCHEDULE 0] eq "1"}]
if {$bad_schedule} {
  set moved {}
  foreach {pattern offset} $schedule {
    lappend moved $pattern [expr {$offset + 40}]
  }
  set schedule $moved
  puts "clock_skew: bad input, planned offsets at $flat(corner) moved by 40 ps"
}

# core_clk skew over its own and the cfg_clk registers, which share its tree
if {[llength [get_clocks -quiet core_clk]]} {
  set free {}
  set scheduled {}
  set matched {}
  set held {}
  dict for {name clocks} $sinks {
    set latency ""
    foreach clock {core_clk cfg_clk} {
      if {[dict exists $clocks $clock]} {
        set latency [dict get $clocks $clock]
        break
      }
    }
    if {$latency eq ""} continue
    if {[dict exists $registers [file dirname $name]]} {
      dict set held [file dirname $name] $latency
      continue
    }
    # a schedule entry names a pin exactly or as a glob pattern
    set planned ""
    foreach {pattern offset} $schedule {
      if {$pattern eq $name || [string match $pattern $name]} {
        set planned $offset
        dict set matched $pattern 1
        break
      }
    }
    if {$planned eq ""} {
      dict set free $name $latency
    } else {
      dict set scheduled $name [list $latency $planned]
    }
  }
  # a scheduled tree pin or port, such as the cfg_clk gate, counts by its own arrival
  foreach {pattern offset} $schedule {
    if {[dict exists $matched $pattern]} continue
    set objects [concat [get_pins -quiet $pattern] [get_ports -quiet $pattern]]
    if {![llength $objects]} {
      flat_fail "scheduled pin $pattern matches no pin or port"
      continue
    }
    foreach object $objects {
      set pin $object
      if {[llength [get_ports -quiet [get_full_name $object]]]} {
        set pin [sta::get_port_pin $object]
      } elseif {[get_property $object is_hierarchical]} {
        # a partition's clock pin: its registers count in the skew above, at their own arrival
        puts "clock_skew: [get_full_name $object] is a partition pin, judged by its registers"
        continue
      }
      set clocks [clock_arrivals $pin]
      set latency ""
      foreach clock {core_clk cfg_clk cfg_clk_out} {
        if {[dict exists $clocks $clock]} {
          set latency [dict get $clocks $clock]
          break
        }
      }
      if {$latency eq ""} {
        flat_fail "scheduled pin [get_full_name $object] has no core_clk arrival"
        continue
      }
      dict set scheduled [get_full_name $object] [list $latency $offset]
    }
  }
  if {$bad_schedule && ![dict size $scheduled]} {
    set earliest [lindex [lsort -real -stride 2 -index 1 $free] 0]
    set values [dict values [dict remove $free $earliest]]
    set offset [expr {[dict get $free $earliest] - [tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set scheduled $earliest [list [dict get $free $earliest] [expr {$offset + 40}]]
    set free [dict remove $free $earliest]
    puts "clock_skew: bad input, $earliest planned 40 ps off its offset"
  }
  # The scheduled registers count in the mean, as they do in the clock trims' mean, which knows only
  # the pins of the skew schedule; the macro offsets are trimmed against that.
  set values [dict values $free]
  set every [concat $values [dict values $held]]
  set mean [expr {[tcl::mathop::+ {*}$every] / [llength $every]}]
  set earliest [tcl::mathfunc::min {*}$values]
  set latest [tcl::mathfunc::max {*}$values]
  set skew [expr {$latest - $earliest}]
  foreach {label value} [list earliest $earliest latest $latest] {
    dict for {name latency} $free {
      if {$latency == $value} {
        puts [format "clock_skew: %s core_clk register %s at %.1f ps" $label $name $latency]
        break
      }
    }
  }
  flat_result "core_clk skew ([llength $values] pins)" [format "%.1f ps" $skew] \
    "[expr {$skew > 100 ? {FAIL} : {ok}}] (limit 100)"
  flat_result "core_clk mean latency" [format "%.1f ps" $mean] info
  if {[dict size $held]} {
    flat_result "core_clk skew, scheduled registers in ([llength $every] pins)" \
      [format "%.1f ps" [expr {[tcl::mathfunc::max {*}$every] - [tcl::mathfunc::min {*}$every]}]] info
  }

  # each scheduled register against its leaf
  set handle [open $report_dir/registers.tsv w]
  puts $handle "register\tleaf\tbuffers\tplanned_ps\tmeasured_ps\terror_ps\tlatency_ps\tfrom_mean_ps"
  set worst_register 0.0
  set judged 0
  dict for {name entry} $registers {
    lassign $entry leaf buffers planned
    if {![dict exists $held $name]} {
      flat_fail "scheduled register $name has no core_clk clock pin"
      continue
    }
    # the clock path as planned: leaf, then each buffer, then the register
    set pin [get_pins $name/CLK]
    set path_error ""
    foreach buffer [lreverse $buffers] {
      set net [get_nets -quiet -of_objects $pin]
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
      if {[llength $drivers] != 1 || [get_full_name $drivers] ne "$buffer/Y"} {
        set path_error "[get_full_name $pin] is not driven by $buffer"
        break
      }
      set pin [get_pins $buffer/A]
    }
    if {$path_error eq "" && [get_full_name [get_nets -quiet -of_objects $pin]] ne $leaf} {
      set path_error "[lindex $buffers 0]/A is not on $leaf"
    }
    if {$path_error ne ""} {
      flat_fail "scheduled register $name: clock path changed, $path_error"
      continue
    }
    set arrivals [clock_arrivals $pin]
    if {![dict exists $arrivals core_clk]} {
      flat_fail "scheduled register $name: no core_clk arrival at [get_full_name $pin]"
      continue
    }
    set latency [dict get $held $name]
    set offset [expr {$latency - [dict get $arrivals core_clk]}]
    set error [expr {$offset - $planned}]
    puts $handle [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $name $leaf $buffers $planned $offset $error \
      $latency [expr {$latency - $mean}]]
    if {abs($error) > 15} {
      puts [format "clock_skew: %s is %.1f ps after its leaf, planned %.1f at %s" $name $offset $planned $flat(corner)]
    }
    set worst_register [expr {max($worst_register, abs($error))}]
    incr judged
  }
  close $handle
  if {[dict size $registers]} {
    flat_result "scheduled registers off plan ($judged)" [format "%.1f ps" $worst_register] \
      "[expr {$worst_register > 15 || $judged < [dict size $registers] ? {FAIL} : {ok}}] (limit 15)"
  }

  set handle [open $report_dir/schedule.tsv w]
  puts $handle "pin\tplanned_ps\tmeasured_ps\terror_ps"
  set worst 0.0
  dict for {name entry} $scheduled {
    lassign $entry latency planned
    set offset [expr {$latency - $mean}]
    set error [expr {$offset - $planned}]
    puts $handle [format "%s\t%.1f\t%.1f\t%.1f" $name $planned $offset $error]
    if {abs($error) > 15} {
      puts [format "clock_skew: %s is %.1f ps from the mean, planned %.1f at %s" $name $offset $planned $flat(corner)]
    }
    set worst [expr {max($worst, abs($error))}]
  }
  close $handle
  if {[dict size $scheduled]} {
    flat_result "scheduled pins off plan ([dict size $scheduled])" [format "%.1f ps" $worst] \
      "[expr {$worst > 15 ? {FAIL} : {ok}}] (limit 15)"
  }
}

# the forwarded cfg_clk_out against the cfg_clk registers that the AXI4-Lite ports are timed to
if {[llength [get_clocks -quiet cfg_clk]] && [llength [get_ports -quiet cfg_clk_out]]} {
  set port_latency ""
  # the port is the source of the generated cfg_clk_out, whose arrival there is the forwarded cfg_clk's
  set arrivals [clock_arrivals [sta::find_pin cfg_clk_out]]
  foreach clock {cfg_clk_out cfg_clk} {
    if {[dict exists $arrivals $clock]} {
      set port_latency [dict get $arrivals $clock]
      break
    }
  }
  set registers {}
  dict for {name clocks} $sinks {
    if {[dict exists $clocks cfg_clk]} {
      lappend registers [dict get $clocks cfg_clk]
    }
  }
  if {$port_latency eq "" || ![llength $registers]} {
    flat_fail "no cfg_clk latency at cfg_clk_out or at any register"
  } else {
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    flat_result "cfg_clk_out at its pin" [format "%.1f ps" $port_latency] info
    flat_result "cfg_clk registers mean ([llength $registers])" [format "%.1f ps" $mean] info
    flat_result "cfg_clk_out minus registers" [format "%.1f ps" [expr {$port_latency - $mean}]] info
  }
}

flat_finish
