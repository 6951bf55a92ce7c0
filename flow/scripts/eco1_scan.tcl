source $::env(FLOW_DIR)/scripts/eco1_common.tcl

# Each new register takes its clock from the nearest leaf of its clock's tree, and the new
# registers join the chain of the nearest frozen register of that clock, before the chain's
# register nearest to them. A buffer of the ECO's own starts their part of the chain, so that
# the hold repair can work on a new net.
read_db $build/4_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

set clocks [dict create]
foreach line [read_list $build/2_patch.txt] {
  if {[lindex $line 0] eq "clock"} {
    dict set clocks [lindex $line 1] [lrange $line 2 end]
  }
}

proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  return ""
}

# clock taps
set touched [dict create]
set registers {}
set nearest_peer ""
dict for {register peers} $clocks {
  set inst [$block findInst [db_name $register]]
  set point [inst_center $inst]
  lappend registers $inst
  set leaves [dict create]
  foreach peer $peers {
    set other [$block findInst [db_name $peer]]
    dict set leaves [[[$other findITerm CLK] getNet] getName] 1
    if {[string match SDFH* [[$other getMaster] getName]]} {
      set gap [distance $point [inst_center $other]]
      if {$nearest_peer eq "" || $gap < $nearest_gap} {
        set nearest_peer $other
        set nearest_gap $gap
      }
    }
  }
  set best ""
  foreach name [dict keys $leaves] {
    set net [$block findNet $name]
    set gap [distance $point [driver_point $net]]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  [$inst findITerm CLK] connect $best
  dict set touched [$best getName] 1
  utl::info FLW 131 "eco scan: $register clocked from [$best getName], [format %.1f [expr {$best_gap / 1000.0}]] um from its driver"
}

# the chain of the nearest frozen register, from its output port back to its input
proc scan_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

set chain ""
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  set flops {}
  set inst [scan_source [$bterm getNet]]
  while {$inst ne ""} {
    lappend flops $inst
    set inst [scan_source [[$inst findITerm SI] getNet]]
  }
  if {$nearest_peer in $flops} {
    set chain [$bterm getName]
    set order [lreverse $flops]
    break
  }
}
if {$chain eq ""} {
  utl::error FLW 132 "eco scan: [$nearest_peer getName] is on no chain that reaches a scan output"
}

# the new registers go before the chain's register nearest to them, in nearest-neighbour order
set center [mean_point [lmap inst $registers {inst_center $inst}]]
set after ""
foreach inst $order {
  set gap [distance $center [inst_center $inst]]
  if {$after eq "" || $gap < $after_gap} {
    set after $inst
    set after_gap $gap
  }
}
set link [[$after findITerm SI] getNet]
set point [driver_point $link]
set ordered {}
set left $registers
while {[llength $left]} {
  set best ""
  foreach inst $left {
    set gap [distance $point [inst_center $inst]]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  lappend ordered $best
  set left [lsearch -all -inline -not -exact $left $best]
  set point [inst_center $best]
}

set first [lindex $ordered 0]
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] eco1_scan_buffer]
lassign [inst_center $first] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $link
set previous [odb::dbNet_create $block eco1_scan_link]
[$buffer findITerm Y] connect $previous
foreach inst $ordered {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
set si [$after findITerm SI]
$si disconnect
$si connect $previous
foreach net [list $link $previous [$block findNet eco1_scan_link]] {
  dict set touched [$net getName] 1
}
write_list $build/reports/eco1_scan.added [list [$buffer getName]]

legalise_new_cells
drop_wires [dict keys $touched]
write_list $build/reports/eco1_scan.nets [dict keys $touched]
utl::info FLW 133 "eco scan: [llength $ordered] registers join the chain to $chain ([llength $order] registers before)\
  before [$after getName], behind [$buffer getName]"
write_db $build/5_scan.odb
