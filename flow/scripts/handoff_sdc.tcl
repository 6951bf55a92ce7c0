source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/handoff_figures.tcl
set corner $::env(FLOW_CORNER)
set mode $::env(HANDOFF_MODE)
set handoff $::env(HANDOFF_DIR)/$synth(top)
set logs $::env(HANDOFF_DIR)/logs
set name $synth(top).$mode.$corner
file mkdir $handoff

# one corner a session, since the register mean differs between corners
read_db $build/8_final.odb
foreach vt $synth(vt) {
  foreach lib [kit_libraries $vt $corner] {
    read_liberty $lib
  }
}
foreach macro $synth(macros) {
  read_liberty $libdir/$macro.lib
}
foreach {block views} $floorplan(blocks) {
  read_liberty $views/${block}_$corner.lib
}
source $platform/setRC.tcl
read_spef $build/8_final.spef

# the project's constraints on the built tree, as sign-off reads them
set ::clock_tree_built 1
read_constraints $mode_sdc
write_figures $logs/$name.project.txt

# rising clock arrival at a register pin, early (min) or late (max), from the clock's edge
proc reference_arrival {pin clock side} {
  set edge [[sta::find_clock $clock] time rise]
  set found ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock} [$path tag] -> path_clock] || $path_clock ne $clock} continue
    set time [$path arrival]
    if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
      set found $time
    }
  }
  $paths finish
  if {$found eq ""} {
    utl::error FLW 40 "no rising $clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [expr {$found - $edge}]]
}

# the register that the port budgets of each clock count from
set references {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {[catch {at_mean_arrival $clock_name} words]} continue
  set index [lsearch -exact $words -reference_pin]
  if {$index < 0} {
    dict set references $clock_name {}
    continue
  }
  set pin [lindex $words $index+1]
  set insertion {0.0 0.0}
  if {[get_property $clock is_generated]} {
    set source [lindex [get_property $clock sources] 0]
    set insertion [list [reference_arrival $source $clock_name min] [reference_arrival $source $clock_name max]]
  }
  dict set references $clock_name [list [get_full_name $pin] [reference_arrival $pin $clock_name min] \
    [reference_arrival $pin $clock_name max] {*}$insertion]
}

# A delay set against the register mean becomes the budget moved by the reference register's
# arrival, as OpenSTA applies a reference pin. An input delay adds the late arrival for -max and
# the early one for -min. An output delay takes the arrival as a capturing clock sees it, whose
# source latency, for a generated clock, comes from the other side: early for -max and late for -min.
proc resolve_delay {kind args} {
  global references resolved used
  set object [lindex $args end]
  set clock ""
  set reference ""
  set sides {}
  set value ""
  set flags {}
  set words [lrange $args 0 end-1]
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -clock { set clock [lindex $words [incr i]] }
      -register_mean { set reference [lindex $words [incr i]] }
      -max - -min { lappend sides [string range $word 1 end] }
      -reference_pin { lappend flags $word [lindex $words [incr i]] }
      default {
        if {[string is double -strict $word]} {
          set value $word
        } else {
          lappend flags $word
        }
      }
    }
  }
  if {$reference eq ""} {
    lappend resolved "set_${kind}_delay [join $words] $object"
    return
  }
  if {![dict exists $references $reference]} {
    utl::error FLW 41 "no reference register found for $reference"
  }
  lappend used $reference
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    set arrival [dict get $references $reference]
    if {![llength $arrival]} {
      lappend resolved [join [concat set_${kind}_delay -clock $clock $flags -$side $value [list $object]]]
      continue
    }
    lassign $arrival pin early late source_early source_late
    if {$kind eq "input"} {
      set delay [expr {$value + ($side eq "max" ? $late : $early)}]
    } elseif {$side eq "max"} {
      set delay [expr {$value - ($source_early + $late - $source_late)}]
    } else {
      set delay [expr {$value - ($source_late + $early - $source_early)}]
    }
    lappend resolved [join [concat set_${kind}_delay -clock $clock -source_latency_included -network_latency_included \
      $flags -$side [format %.3f $delay] [list $object]]]
  }
}

# A second interpreter runs the project's constraints with the object queries kept as text, so
# each command that uses at_mean_arrival, loops included, comes out with its objects as written.
set text [interp create]
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
    all_registers} {
  $text eval [list proc $query {args} [format {return "\[%s [list {*}$args]\]"} $query]]
}
$text eval {
  set other {}
  # as in OpenSTA, a bus index in double quotes, such as "scan_in[$bit]", stays an index
  proc unknown {args} {
    if {[llength $args] == 1 && [regexp {^(\d+|\*|\d+:\d+)$} [lindex $args 0]]} {
      return "\[[lindex $args 0]\]"
    }
    lappend ::other [lindex $args 0]
    return ""
  }
  proc at_mean_arrival {clock} {
    return [list -clock $clock -register_mean $clock]
  }
}
interp alias $text set_input_delay {} resolve_delay input
interp alias $text set_output_delay {} resolve_delay output

set project [open $mode_sdc]
set lines [split [string trimright [read $project] "\n"] "\n"]
close $project

set output [list "# $synth(top), mode $mode, port references at $corner" \
  "# written by flow/scripts/handoff_sdc.tcl from $mode_sdc" ""]
set used {}
set command ""
set note ""
foreach line $lines {
  if {$command eq "" && ([string trim $line] eq "" || [string match "#*" [string trim $line]])} {
    lappend output $line
    continue
  }
  append command $line "\n"
  if {![info complete $command]} continue
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $command]} {
    set note [llength $output]
    lappend output ""
  } elseif {[string match *at_mean_arrival* $command]} {
    set resolved {}
    $text eval {set other {}}
    $text eval $command
    set other [$text eval {set other}]
    if {[llength $other]} {
      utl::error FLW 42 "$mode_sdc: [lindex $other 0] beside at_mean_arrival is not resolved"
    }
    # a single command keeps its text, with the clock and the delay replaced
    if {[llength $resolved] == 1 && [regexp {^set_(input|output)_delay } $command]
        && [regexp {^set_\w+_delay (-clock \S+(?: -source_latency_included -network_latency_included)?) .*-(max|min) (\S+) } \
          [lindex $resolved 0] -> clock side delay]} {
      regsub {\{\*\}\[at_mean_arrival [^]]+\]} $command $clock command
      regsub -- "-$side \\S+" $command "-$side $delay" command
      set resolved [list [string trimright $command "\n"]]
    }
    lappend output {*}$resolved
  } else {
    catch {$text eval $command}
    lappend output [string trimright $command "\n"]
  }
  set command ""
}
if {$note eq ""} {
  utl::error FLW 43 "$mode_sdc does not source the clock arrival helper"
}

# how the references were measured, in place of the helper
set lines [list "# The port budgets count from the mean clock arrival at this level's registers. Each delay" \
  "# marked -source_latency_included -network_latency_included below has that reference folded in" \
  "# as OpenSTA applies it: the rising arrival at the register nearest the mean, late for -max and" \
  "# early for -min, is added to input delays and taken from output delays. For output delays on a" \
  "# generated clock the part up to the clock's source is taken from the other side, early for -max" \
  "# and late for -min." \
  "# The arrivals were measured at $corner by reading $mode_sdc" \
  "# on the routed database with its SPEF (ps):"]
foreach clock [lsort -unique $used] {
  set arrival [dict get $references $clock]
  if {[llength $arrival]} {
    lassign $arrival pin early late source_early source_late
    set line [format "#   %s at %s: early %.3f, late %.3f" $clock $pin $early $late]
    if {[get_property [get_clocks $clock] is_generated]} {
      append line [format ", of which at its source early %.3f, late %.3f" $source_early $source_late]
    }
    lappend lines $line
  }
}
set unreferenced {}
foreach clock [lsort -unique $used] {
  if {![llength [dict get $references $clock]]} {
    lappend unreferenced $clock
  }
}
if {[llength $unreferenced] == 1} {
  lappend lines "# $unreferenced reaches no register of this level, so its delays count from its edge at the port."
} elseif {[llength $unreferenced]} {
  lappend lines "# [join [lrange $unreferenced 0 end-1] {, }] and [lindex $unreferenced end] reach no register of this" \
    "# level, so their delays count from their edges at the ports."
}
lappend lines "# The clock tree is built, so every clock is propagated." "set_propagated_clock \[all_clocks\]"
set output [lreplace $output $note $note {*}$lines]

set handle [open $handoff/$name.sdc w]
puts $handle [join $output "\n"]
close $handle
utl::info FLW 44 "$name.sdc written, references of [llength [lsort -unique $used]] clocks"
