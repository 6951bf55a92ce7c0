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
set sum 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
  set arrival [pin_clock_arrival $pin $corner $clock]
  if {$arrival eq ""} {
    utl::error FLW 91 "partition clock: no $clock arrival at [get_full_name $pin]"
  }
  set sum [expr {$sum + $arrival - $port}]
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
close $handle
utl::info FLW 93 [format "partition clock %s %s: %d registers, mean insertion %.1f ps" $clock $corner $count $mean]
