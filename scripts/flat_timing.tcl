# one mode and one corner a session, because several corners in one session mix the clock latencies
set flat(script) flat_timing
source [file join [file dirname [info script]] flat_load.tcl]

set report_dir $flat(out)/flat_timing/$flat(mode)/$flat(corner)
file mkdir $report_dir

# slack
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $report_dir/hold.rpt
set worst [flat_worst_slack]
set slack(setup) [dict get $worst max]
set slack(hold) [dict get $worst min]

# setup is judged at the slow corner, hold at both
set judged(setup) [expr {$flat(corner) eq "SS"}]
set judged(hold) 1
foreach check {setup hold} {
  set verdict [expr {$judged($check) ? ($slack($check) < 0 ? "FAIL" : "ok") : "info"}]
  flat_result $check [format "%.1f ps" $slack($check)] $verdict
}

# worst paths through partition pins, which no single level sees whole
foreach instance $flat(instances) {
  set through($instance) [flat_worst_slack [list -through [get_pins $instance/*]]]
}
foreach check {setup hold} side {max min} {
  foreach instance $flat(instances) {
    if {[dict exists $through($instance) $side]} {
      flat_result "$check through $instance pins" [format "%.1f ps" [dict get $through($instance) $side]] info
    }
  }
}

flat_finish
