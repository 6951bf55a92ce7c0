# openroad -exit scripts/check_floorplan.tcl, with FLOW_SETTINGS and FLOW_BUILD of one level
# (FLOW_CHECK_ODB names another database); exits non-zero on the first broken rule
source $::env(FLOW_SETTINGS)
set build $::env(FLOW_BUILD)
set database [expr {[info exists ::env(FLOW_CHECK_ODB)] ? $::env(FLOW_CHECK_ODB) : "$build/4_gplace.odb"}]
set partition [expr {$synth(top) eq "hsm_layer"}]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "ok   $message"
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# outline and utilization of the partition
if {$partition} {
  if {![info exists floorplan(die)] || $floorplan(die) ne {85.860 57.240}} {
    fail "settings: the outline is not fixed at 85.860 x 57.240 um"
  } else {
    pass "settings: outline fixed at 85.860 x 57.240 um"
  }
  set ratio [expr {$die_width / $die_height}]
  if {abs($ratio - 1.5) > 0.015} {
    fail [format "outline %.3f x %.3f um is %.3f:1, planned 3:2" $die_width $die_height $ratio]
  } else {
    pass [format "outline %.3f x %.3f um, %.3f:1" $die_width $die_height $ratio]
  }
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
  if {$utilization < 0.575 || $utilization > 0.60} {
    fail [format "utilization %.1f%% of the core, planned 58%% before repair" [expr {100 * $utilization}]]
  } else {
    pass [format "utilization %.1f%% of the core" [expr {100 * $utilization}]]
  }
}

# pin sides
proc pin_edge {box die} {
  set edges {}
  if {[$box yMin] <= [$die yMin]} { lappend edges bottom }
  if {[$box yMax] >= [$die yMax]} { lappend edges top }
  if {[$box xMin] <= [$die xMin]} { lappend edges left }
  if {[$box xMax] >= [$die xMax]} { lappend edges right }
  return $edges
}
set misplaced 0
set planned 0
foreach {edge from to ports} $floorplan(pins) {
  set length [expr {$edge in {bottom top} ? $die_width : $die_height}]
  foreach port $ports {
    incr planned
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
      fail "pin $port is missing"
      incr misplaced
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set along [expr {($edge in {bottom top} ? ([$box xMin] + [$box xMax]) : ([$box yMin] + [$box yMax])) / 2.0 / $dbu}]
    if {$edge ni [pin_edge $box $die] || $along < $from * $length - 0.1 || $along > $to * $length + 0.1} {
      fail [format "pin %s at %.2f um on %s, planned %s %.2f to %.2f um" $port $along [pin_edge $box $die] $edge \
        [expr {$from * $length}] [expr {$to * $length}]]
      incr misplaced
    }
  }
}
if {!$misplaced} {
  pass "$planned pins on their planned edges and spans"
}

# macros: planned orientation, keep-out around each
set halo [expr {round($floorplan(macro_halo) * $dbu)}]
foreach {master pattern x y orient} $floorplan(macros) {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![string match $pattern [$inst getName]]} continue
    if {[$inst getOrient] ne $orient} {
      fail "macro [$inst getName] is [$inst getOrient], planned $orient"
    } else {
      pass "macro [$inst getName] $orient"
    }
  }
}
set crowded 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr crowded
    }
  }
}
if {$crowded} {
  fail "$crowded cells inside the $floorplan(macro_halo) um keep-out of a macro"
} else {
  pass "no cell inside a macro keep-out"
}

# the top's block arrangement, orientations, the gap of finding A1 and the port rows
if {!$partition} {
  source [file join [file dirname [info script]] top_floorplan_rules.tcl]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macros [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
  }
  set pins {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(req|run)_} [$bterm getName]] || [llength [$bterm getBPins]] == 0} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set edge [lindex [pin_edge $box $die] 0]
    set along [expr {($edge in {bottom top} ? ([$box xMin] + [$box xMax]) : ([$box yMin] + [$box yMax])) / 2.0 / $dbu}]
    lappend pins [list [$bterm getName] $edge $along]
  }
  top_floorplan_rules [list $die_width $die_height] $macros $pins
}

# routing and supply layers
set signal_top [expr {$partition ? "M6" : "M7"}]
if {$place(max_layer) ne $signal_top} {
  fail "signals are routed up to $place(max_layer), planned $signal_top"
} else {
  pass "signals routed up to $signal_top"
}
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > 2 * $dbu} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
}
set supply_layers [lsort [dict keys $supply_layers]]
set expected [expr {$partition ? {M1 M2 M5 M6} : {M1 M2 M5 M6 M7 M8 M9}}]
if {$supply_layers ne [lsort $expected]} {
  fail "supply straps on $supply_layers, planned $expected"
} else {
  pass "supply straps on $supply_layers"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? ($partition ? "M6" : "M9") : $signal_top}]
      if {[string range $layer 1 end] > [string range $limit 1 end]} {
        fail "pin [$bterm getName] on $layer, above $limit"
      }
    }
  }
}

# scan
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
    foreach pin {SI SE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        fail "scan flop [$inst getName] has no $pin"
      }
    }
  } elseif {[string match DFF* $name]} {
    lappend plain_flops [string map {\\ {}} [$inst getName]]
  }
}
set handle [open $build/1_synth.nonscan]
set nonscan [split [string trim [read $handle]] "\n"]
close $handle
set unscanned 0
foreach name $plain_flops {
  if {$name ni $nonscan} {
    incr unscanned
  }
}
if {$scan_flops == 0 || $unscanned} {
  fail "$scan_flops scan flops, $unscanned plain flops outside the synchronizers"
} else {
  pass "$scan_flops scan flops, [llength $plain_flops] synchronizer flops without scan"
}
foreach {clock count} $scan(chains) {
  incr chains $count
}
for {set chain $scan(first_chain)} {$chain < $scan(first_chain) + $chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    fail "scan_out\[$chain\] is not driven by a chain's last scan flop"
  }
}

if {$failures} {
  puts "$failures floorplan rules broken"
  exit 1
}
puts "floorplan rules hold"
