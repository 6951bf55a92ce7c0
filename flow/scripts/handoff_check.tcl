source $::env(FLOW_SETTINGS)
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/handoff_figures.tcl
set corner $::env(FLOW_CORNER)
set mode $::env(HANDOFF_MODE)
set handoff $::env(HANDOFF_DIR)
set logs $handoff/logs
set level $synth(top)
set name $level.$mode.$corner
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# the hand-off files alone, with the kit's libraries
foreach vt $synth(vt) {
  foreach lib [kit_libraries $vt $corner] {
    read_liberty $lib
  }
}
foreach macro $synth(macros) {
  read_liberty $libdir/$macro.lib
}
foreach {block views} $floorplan(blocks) {
  read_liberty $handoff/$block/${block}_$corner.lib
}
read_verilog $handoff/$level/$level.v
link_design $level
read_spef $handoff/$level/$level.spef

sta::redirect_string_begin
set read_failed [catch {read_sdc $handoff/$level/$name.sdc} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$read_failed} {
  puts "$name.sdc: $message"
  exit 1
}
set warnings [regexp -all -line -nocase {^.*(warning|error).*$} $messages]
write_figures $logs/$name.handoff.txt

# the same figures as the project's constraints give on the routed database
set project [read_figures $logs/$name.project.txt]
set handoff_figures [read_figures $logs/$name.handoff.txt]
set report [list [format "%s %s %s: %d warnings reading the constraints" $level $mode $corner $warnings]]
set failed [expr {$warnings > 0}]

# The delays are written to 0.001 ps, so a total may differ by that much at each port endpoint.
set ports [llength [concat [all_inputs] [all_outputs]]]
foreach key {{worst max} {worst min} {total max} {total min}} {
  set expected [dict get $project $key]
  set found [dict get $handoff_figures $key]
  lappend report [format "%s %s %s: %s %s %s ps with the project constraints, %s ps with the hand-off" \
    $level $mode $corner {*}$key $expected $found]
  set tolerance [expr {[lindex $key 0] eq "worst" ? 0.01 : 0.01 + 0.0005 * $ports}]
  if {abs($expected - $found) > $tolerance} {
    set failed 1
  }
}
set largest 0.0
set ports 0
dict for {key slacks} $project {
  if {[lindex $key 0] ne "port"} continue
  incr ports
  if {![dict exists $handoff_figures $key]} {
    lappend report "port [lindex $key 1] is missing"
    set failed 1
    continue
  }
  foreach expected $slacks found [dict get $handoff_figures $key] {
    if {$expected eq "none" || $found eq "none"} {
      if {$expected ne $found} {
        lappend report "port [lindex $key 1]: slack $expected with the project constraints, $found with the hand-off"
        set failed 1
      }
      continue
    }
    set largest [expr {max($largest, abs($expected - $found))}]
  }
}
lappend report [format "%s %s %s: %d ports, largest slack difference %.3f ps" $level $mode $corner $ports $largest]
if {$largest > 0.01} {
  set failed 1
}
lappend report "$level $mode $corner: [expr {$failed ? "FAIL" : "pass"}]"
puts [join $report "\n"]
if {$failed} {
  exit 1
}
set handle [open $logs/$name.check.txt w]
puts $handle [join $report "\n"]
close $handle
