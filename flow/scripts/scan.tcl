# scan twins of the plain flops; SDFH has QN only, like DFFHQN
proc scan_master {master} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive tag]} {
    return ""
  }
  return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$tag]
}

proc scan_swap {nonscan_file} {
  set block [ord::get_db_block]
  set handle [open $nonscan_file]
  set nonscan [split [string trim [read $handle]] "\n"]
  close $handle
  set enable [$block findNet scan_en]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [scan_master [$inst getMaster]]
    if {$master eq ""} continue
    set name [$inst getName]
    if {[string map {\\ {}} $name] in $nonscan} {
      incr kept
      continue
    }
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    $inst setLocation {*}$location
    $inst setOrient $orient
    if {$status ne "NONE"} {
      $inst setPlacementStatus $status
    }
    incr swapped
  }
  utl::info FLW 10 "scan: $swapped flops swapped, $kept synchronizer flops kept"
}

# flops of one clock, ordered as a boustrophedon over row bands
proc scan_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# chains: {clock count ...}; chain numbers follow that order from the first
proc scan_stitch {chains first report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # all_registers counts a generated clock's registers for its master too: the clock with fewer registers wins
  set members {}
  foreach {clock count} $chains {
    set cells [all_registers -clock $clock -cells]
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      if {![dict exists $members $inst] || [llength $cells] < [lindex [dict get $members $inst] 1]} {
        dict set members $inst [list $clock [llength $cells]]
      }
    }
  }
  set domains {}
  set seen {}
  dict for {inst entry} $members {
    dict set seen $inst 1
    dict lappend domains [lindex $entry 0] $inst
  }
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $seen $inst]} {
      utl::error FLW 15 "scan: [$inst getName] is on no chain's clock"
    }
  }
  set chain $first
  set handle [open $report w]
  puts $handle "chain clock length inverted first last"
  foreach {clock count} $chains {
    if {![dict exists $domains $clock]} {
      utl::error FLW 12 "scan: no flops on $clock"
    }
    # split the domain west to east, then order each part
    set insts [dict get $domains $clock]
    set by_x [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $insts]
    set size [expr {int(ceil([llength $by_x] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
      set members [lrange $by_x [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      set ordered [scan_order $members [expr {5 * 270 * $dbu / 1000}]]
      scan_connect $block $chain $ordered
      set length [llength $ordered]
      puts $handle "$chain $clock $length [expr {$length % 2}] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]"
      incr chain
    }
  }
  close $handle
  utl::info FLW 13 "scan: [expr {$chain - $first}] chains stitched"
}

proc scan_connect {block chain ordered} {
  set previous [$block findNet "scan_in\[$chain\]"]
  if {$previous eq "NULL"} {
    utl::error FLW 14 "scan: no net scan_in\[$chain\]"
  }
  # where the port has a buffer, the chain starts behind it
  global scan
  if {[info exists scan(after_port_buffer)] && $scan(after_port_buffer)} {
    foreach iterm [$previous getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match input* [$inst getName]]} continue
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_buffered\[$chain\]"]
        $output connect $net
      }
      set previous [$output getNet]
    }
  }
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  # the output port is tied low in the RTL until the first stitch
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set old $net
    $port disconnect
    $port connect $previous
  }
  scan_remove_tie $old
}

proc scan_remove_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} return
  set inst [[lindex $iterms 0] getInst]
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
