source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/clocks.tcl
set corner $::env(FLOW_CORNER)
set clock core_clk

# The top's clock trims aim at the register mean of the flat chip, in which each partition's
# registers arrive at the partition's clock pin plus their insertion below it. The timing view
# hides those registers, so their count and mean insertion at this corner are written beside it.
set ::clock_tree_built 1
load_corners $build/8_final.odb $corner $build/8_final.spef
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set port [pin_clock_arrival [sta::get_port_pin [get_ports $clock]] $corner $clock]
if {$port eq ""} {
  utl::error FLW 90 "partition clock: no $clock arrival at its port"
}
# late arrival of the clock's rising edge, as the top's skew check reads it
proc late_arrival {pin corner clock} {
  arrivals_to $pin
  set found ""
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) [v^] \(clock} [$path tag] -> path_scene path_clock]} continue
      if {$path_scene ne $corner || $path_clock ne $clock} continue
      if {$found eq "" || [$path arrival] > $found} {
        set found [$path arrival]
      }
    }
    $iterator finish
  }
  return [expr {$found eq "" ? "" : [sta::time_sta_ui $found]}]
}
set port_late [late_arrival [sta::get_port_pin [get_ports $clock]] $corner $clock]
set sum 0.0
set late_sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
  set arrival [pin_clock_arrival $pin $corner $clock]
  set late [late_arrival $pin $corner $clock]
  if {$arrival eq "" || $late eq ""} {
    utl::error FLW 91 "partition clock: no $clock arrival at [get_full_name $pin]"
  }
  set sum [expr {$sum + $arrival - $port}]
  set late_sum [expr {$late_sum + $late - $port_late}]
  incr count
}
if {!$count} {
  utl::error FLW 92 "partition clock: $clock reaches no register"
}
set mean [expr {$sum / $count}]
set handle [open $build/views/${synth(top)}_$corner.clock w]
puts $handle "clock\t$clock"
puts $handle "registers\t$count"
puts $handle [format "mean_insertion_ps\t%.2f" $mean]
puts $handle [format "mean_late_insertion_ps\t%.2f" [expr {$late_sum / $count}]]
close $handle
utl::info FLW 93 [format "partition clock %s %s: %d registers, mean insertion %.1f ps" $clock $corner $count $mean]
