# tclsh scripts/check_top_plan.tcl [SETTINGS]: the top's floorplan rules on its plan alone, the
# macro boxes and port spans that the settings give, with the partition's fixed outline and the
# macros' sizes from their LEF (fakeram7_256x32 8.36 x 42 um, fakeregfile_32x46 6.08 x 16.8 um).
# CI runs it, since the top's placed database needs the routed partition. Exits non-zero on the
# first broken rule set. A second argument names a Tcl file sourced after the settings, which
# the demonstration uses to move a macro.
set settings [expr {$argc > 0 ? [lindex $argv 0] : "flow/bonaire_hsm.tcl"}]
source $settings
if {$argc > 1} {
  source [lindex $argv 1]
}
source [file join [file dirname [info script]] top_floorplan_rules.tcl]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

set sizes [dict create hsm_layer $partition fakeram7_256x32 {8.36 42.0} fakeregfile_32x46 {6.08 16.8}]
set names {u_layer(\d) hsm_layer u_hit_store(\d)\.u_buffer(\d)\.\* fakeram7_256x32 u_(request|result)_queue(\d)\.\* fakeregfile_32x46}
set macros {}
foreach {master pattern x y orient} $floorplan(macros) {
  if {![dict exists $sizes $master]} {
    fail "macro $master has no size in this check"
    continue
  }
  lassign [dict get $sizes $master] width height
  # an instance name that the pattern stands for
  set name [string map {* u_macro} $pattern]
  lappend macros [list $name $master $x $y [expr {$x + $width}] [expr {$y + $height}] $orient]
}
lassign $floorplan(die) die_width die_height
set pins {}
foreach {edge from to ports} $floorplan(pins) {
  set length [expr {$edge in {bottom top} ? $die_width : $die_height}]
  foreach port $ports {
    lappend pins [list $port $edge [expr {$from * $length}] [expr {$to * $length}]]
  }
}
top_floorplan_rules $floorplan(die) $macros $pins
if {$failures} {
  puts "$failures top floorplan rules broken in the plan"
  exit 1
}
puts "top floorplan rules hold in the plan"
