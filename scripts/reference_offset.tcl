# The register-mean reference of the test clock at one corner, flat and at the top alone. Flat
# timing counts the scan ports from the mean arrival over every register of the chip; the top's own
# constraints, and sign-off at the top, count them from the mean over the top's registers, with the
# partitions as blocks. The difference at each corner sets the closing shift passes' hold margin at
# the heads of the core_clk chains (eco(scan_in_margin) in flow/bonaire_hsm.tcl).
# Inputs as for flat_timing.tcl (TOP_NETLIST, TOP_SPEF, BLOCK_NETLIST, BLOCK_SPEF, CORNER); MODE shift.
# The last line is the hold margin that the closing shift passes need at that corner.
set flat(script) reference_offset
source [file join [file dirname [info script]] flat_load.tcl]

set clock test_clk
lassign [::clock_arrival::measure $clock] name pins means
if {![dict size $pins]} {
  flat_stop "$clock reaches no register"
}
set prefixes [lmap instance $flat(instances) { string cat $instance / }]
set sum(all) 0.0
set count(all) 0
set sum(top) 0.0
set count(top) 0
dict for {pin corners} $pins {
  if {[dict size $corners] != 1} {
    flat_stop "[dict size $corners] corners in one session"
  }
  set time [lindex [dict values $corners] 0]
  set label [sta::get_full_name $pin]
  set inside 0
  foreach prefix $prefixes {
    if {[string first $prefix $label] == 0} {
      set inside 1
      break
    }
  }
  set sum(all) [expr {$sum(all) + $time}]
  incr count(all)
  if {!$inside} {
    set sum(top) [expr {$sum(top) + $time}]
    incr count(top)
  }
}
if {!$count(top) || $count(top) == $count(all)} {
  flat_stop "registers: $count(all) in all, $count(top) at the top; want both levels"
}
set mean(all) [sta::time_sta_ui [expr {$sum(all) / $count(all)}]]
set mean(top) [sta::time_sta_ui [expr {$sum(top) / $count(top)}]]
# the reference registers: flat, the one that the constraints chose as they were read; at the top,
# the top's register nearest the top's mean, as at_mean_arrival chooses it there
set chosen [array names ::clock_arrival::chosen $clock,*]
if {[llength $chosen] != 1} {
  flat_stop "the flat constraints chose [llength $chosen] reference registers for $clock, want one"
}
set flat_label [lindex [split [lindex $chosen 0] ,] 1]
set flat_time ""
set top_label ""
set top_time ""
dict for {pin corners} $pins {
  set time [sta::time_sta_ui [lindex [dict values $corners] 0]]
  set label [sta::get_full_name $pin]
  if {$label eq $flat_label} {
    set flat_time $time
  }
  set inside 0
  foreach prefix $prefixes {
    if {[string first $prefix $label] == 0} {
      set inside 1
      break
    }
  }
  if {!$inside && ($top_label eq "" || abs($time - $mean(top)) < abs($top_time - $mean(top)))} {
    set top_label $label
    set top_time $time
  }
}
if {$flat_time eq ""} {
  flat_stop "the flat reference $flat_label is no register of $clock"
}
# A hold check launches a scan port from the early arrival at the flat reference pin; the closing
# shift passes launch it from the top's mean arrival less the margin (mean_clock_arrival, the mean
# of the late arrivals, as above), so the margin that makes the two agree is that mean less the
# flat reference's early arrival.
if {[catch {get_property [get_pins $flat_label] arrival_min_rise} flat_early] || $flat_early eq ""} {
  flat_stop "no early arrival at $flat_label"
}
flat_result "registers, flat" $count(all) info
flat_result "registers, top" $count(top) info
flat_result "mean arrival of $clock, flat" [format "%.1f ps" $mean(all)] info
flat_result "mean arrival of $clock, top" [format "%.1f ps" $mean(top)] info
flat_result "means, top less flat" [format "%.1f ps" [expr {$mean(top) - $mean(all)}]] info
flat_result "reference, flat" [format "%s %.1f ps" $flat_label $flat_time] info
flat_result "reference, top" [format "%s %.1f ps" $top_label $top_time] info
flat_result "references, top less flat" [format "%.1f ps" [expr {$top_time - $flat_time}]] info
flat_result "reference, flat, early" [format "%.1f ps" $flat_early] info
flat_result "hold margin, top mean less flat early" [format "%.1f ps" [expr {$mean(top) - $flat_early}]] info
flat_finish
