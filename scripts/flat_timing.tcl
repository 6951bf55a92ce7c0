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

# The mission constraints take the scan inputs' setup checks as false paths, since with scan_en
# held low every scan flop captures D. That holds only while each register pin that a scan input
# reaches is an SI pin whose flop has SE at a constant 0 here: every end of their hold paths (kept
# timed) is checked, across both levels' netlists. A mode without the exception is not checked.
if {$flat(mode) eq "func"} {
  set scan_inputs [get_ports -quiet {scan_in[*]}]
  if {![llength $scan_inputs]} {
    flat_stop "no scan_in port for the mission constraints' setup false path"
  }
  set scan_ends {}
  foreach path_end [find_timing_paths -path_delay min -from $scan_inputs -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set scan_ends [get_full_name [$path_end pin]] 1
  }
  set scan_bad {}
  foreach end [dict keys $scan_ends] {
    set pin [get_pins -quiet $end]
    if {![llength $pin] || [get_property $pin lib_pin_name] ne "SI"} {
      lappend scan_bad "$end is no SI pin"
      continue
    }
    set enable [get_pins -quiet [string range $end 0 end-3]/SE]
    if {![llength $enable] || [sta::pin_sim_logic_value $enable] ne "0"} {
      lappend scan_bad "[string range $end 0 end-3]/SE is not held at 0"
    }
  }
  foreach bad [lrange $scan_bad 0 9] {
    puts "$flat(script): scan input end: $bad"
  }
  set verdict [expr {![dict size $scan_ends] || [llength $scan_bad] ? "FAIL" : "ok"}]
  flat_result "scan inputs end only at SI, SE at 0" \
    "[expr {[dict size $scan_ends] - [llength $scan_bad]}] of [dict size $scan_ends]" $verdict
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
