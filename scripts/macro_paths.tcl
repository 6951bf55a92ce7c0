# Worst setup and hold slack at each memory macro of the top, on its input pins (write data,
# address, enables) and from its output pins (read data), one mode and one corner a session, as
# sign-off times it. The skew schedule's macro offsets are derived from these figures
# (specification, section Clock tree). Writes FLOW_BUILD/reports/macro_paths_<corner>.tsv.
source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/clocks.tcl
set corner $::env(FLOW_CORNER)
set ::clock_tree_built 1
load_corners $build/8_final.odb $corner $build/8_final.spef
set_propagated_clock [all_clocks]

proc worst {kind pins} {
  set worst ""
  foreach pin $pins {
    if {$kind eq "in"} {
      set paths [find_timing_paths -to $pin -path_delay [lindex {max min} $::which] -group_path_count 1]
    } else {
      set paths [find_timing_paths -from $pin -path_delay [lindex {max min} $::which] -group_path_count 1]
    }
    foreach path $paths {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set out [open $build/reports/macro_paths_$corner.tsv w]
puts $out "macro\tinput_setup_ps\tinput_hold_ps\toutput_setup_ps\toutput_hold_ps"
set rows 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*"] {
  set name [get_full_name $cell]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[string match *clk [get_property $pin lib_pin_name]]} continue
    set dir [get_property $pin direction]
    if {$dir eq "input"} { lappend inputs $pin } elseif {$dir eq "output"} { lappend outputs $pin }
  }
  set row $name
  foreach kind {in out} pins [list $inputs $outputs] {
    foreach ::which {0 1} {
      set value [worst $kind $pins]
      if {$value eq ""} {
        utl::error FLW 120 "macro_paths: no [lindex {setup hold} $::which] path at the $kind pins of $name"
      }
      append row [format "\t%.1f" $value]
    }
  }
  puts $out $row
  incr rows
}
close $out
if {$rows != 16} {
  utl::error FLW 121 "macro_paths: $rows macros, not 16"
}
utl::info FLW 122 "macro_paths: $rows macros at $corner"
