source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/clocks.tcl
source $::env(FLOW_DIR)/scripts/schedule.tcl
source $::env(FLOW_DIR)/scripts/useful_skew.tcl
set ::clock_tree_built 1

set step $::env(SKEW_STEP)
set corner $::env(SKEW_CORNER)
set out $::env(SKEW_OUT)
foreach file [list $::env(SKEW_DB) $::env(SKEW_SPEF)] {
  if {![file readable $file]} {
    puts "skew_registers: FAIL missing file $file"
    exit 1
  }
}
load_corners $::env(SKEW_DB) $corner $::env(SKEW_SPEF)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc late_arrival {pin} {
  arrivals_to $pin
  set found ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ core_clk \^ \(clock prop\)} [$path tag]]} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$found eq "" || $time > $found} {
        set found $time
      }
    }
    $paths finish
  }
  if {$found eq ""} {
    puts "skew_registers: FAIL no core_clk arrival at [get_full_name $pin]"
    exit 1
  }
  return $found
}

proc buffer_delay {name buffers} {
  expr {[late_arrival [get_pins $name/CLK]] - [late_arrival [get_pins [lindex $buffers 0]/A]]}
}

proc worst_start {pin} {
  set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  return [get_full_name [get_property [lindex $ends 0] startpoint]]
}

# timing graph names of the registers, by database instance
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [sta::sta_to_db_inst $cell] [get_full_name $cell]
}

# the buffers' delay on a final database
if {$step eq "measure"} {
  set rows {}
  foreach inst [$block getInsts] {
    if {![string match useful_skew_* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} continue
      set load [$iterm getInst]
      set buffers {}
      set net [[$load findITerm CLK] getNet]
      while {1} {
        set driver [driver_iterm $net]
        if {$driver eq "" || ![string match useful_skew_* [[$driver getInst] getName]]} break
        set buffers [linsert $buffers 0 [[$driver getInst] getName]]
        set net [[[$driver getInst] findITerm A] getNet]
      }
      lappend rows [list [dict get $registers $load] [$net getName] $buffers]
    }
  }
  if {![llength $rows]} {
    puts "skew_registers: FAIL no register behind a useful_skew buffer in $::env(SKEW_DB)"
    exit 1
  }
  set handle [open $out w]
  puts $handle "register\tleaf\tbuffers\tdelay_ps"
  foreach row [lsort -index 0 $rows] {
    lassign $row name leaf buffers
    puts $handle [format "%s\t%s\t%s\t%.1f" $name $leaf $buffers [buffer_delay $name $buffers]]
  }
  close $handle
  puts "skew_registers: [llength $rows] registers at $corner written to $out"
  exit 0
}

# The pass again on its input, in its own view and order, each step held to its report: the
# delay that it meant to give, and the data and output slack that it saw.
set chains {}
set handle [open $::env(SKEW_CHAINS)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name leaf buffers delay
  dict set chains $name [list $leaf $buffers $delay]
}
close $handle
set steps {}
set handle [open $::env(SKEW_PASS)]
gets $handle
while {[gets $handle line] >= 0} {
  # a step that found no buffer worth keeping left the database as it was
  set step [split $line \t]
  if {[lindex $step 3] ne "none"} {
    lappend steps $step
  }
}
close $handle

set before {}
dict for {name chain} $chains {
  dict set before $name [list [skew_pin_slack [get_pins $name/D] max] [worst_start [get_pins $name/D]]]
}

# the pass numbers its buffers in the order in which it keeps them
set order {}
dict for {name chain} $chains {
  foreach buffer [lindex $chain 1] {
    if {$buffer ni $order} {
      lappend order $buffer
    }
  }
}
set order [lsort -dictionary $order]
if {[llength $order] != [llength $steps]} {
  puts "skew_registers: FAIL [llength $order] buffers in the database, [llength $steps] in $::env(SKEW_PASS)"
  exit 1
}
set worst 0.0
foreach step $steps buffer $order {
  lassign $step round leaf count master
  set names {}
  dict for {name chain} $chains {
    if {$buffer in [lindex $chain 1]} {
      lappend names $name
      set ::skew_inst($name) [sta::sta_to_db_inst [get_cells $name]]
    }
  }
  if {[llength $names] != $count || [$block findNet $leaf] eq "NULL"} {
    puts "skew_registers: FAIL $buffer: [llength $names] registers, the report gives $count on $leaf"
    exit 1
  }
  set figures [skew_group_slacks $names]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $buffer]
  set clock [odb::dbNet_create $block ${buffer}_clk]
  $clock setSigType CLOCK
  [$inst findITerm A] connect [$block findNet $leaf]
  [$inst findITerm Y] connect $clock
  foreach supply {VDD VSS} {
    [$inst findITerm $supply] connect [$block findNet $supply]
  }
  foreach name $names {
    set iterm [$::skew_inst($name) findITerm CLK]
    $iterm disconnect
    $iterm connect $clock
  }
  lassign [skew_group_slacks $names] data output hold
  lassign $figures data_before output_before hold_before
  set error 0.0
  foreach value [list $data_before $data $output_before $output $hold_before $hold] logged [lrange $step 4 end] {
    set error [expr {max($error, abs([format %.1f $value] - $logged))}]
  }
  set worst [expr {max($worst, $error)}]
  puts [format "skew_registers: %s on %s, %d registers: data %.1f to %.1f ps, %.1f ps off the report" \
    $buffer $leaf $count $data_before $data $error]
}
if {$worst > 0.05} {
  puts [format "skew_registers: FAIL the replay departs from %s by up to %.1f ps" $::env(SKEW_PASS) $worst]
  exit 1
}

set handle [open $out w]
puts $handle "register\tleaf\tbuffers\toffset_ps\toffset_ff_ps\tstart\tslack_before_ps\tslack_after_ps\toutput_slack_ps"
dict for {name chain} $chains {
  lassign $chain leaf buffers delay_ff
  lassign [dict get $before $name] slack start
  puts $handle [format "%s\t%s\t%s\t%.1f\t%.1f\t%s\t%.1f\t%.1f\t%.1f" $name $leaf $buffers [buffer_delay $name $buffers] \
    $delay_ff $start $slack [skew_pin_slack [get_pins $name/D] max] [skew_pin_slack [skew_output_pin $name] max]]
}
close $handle
puts "skew_registers: replay equals $::env(SKEW_PASS); [dict size $chains] registers written to $out"
