source $::env(FLOW_DIR)/scripts/eco1_common.tcl

# The patch of flow/scripts/eco1_compare.py enters the frozen database. Each copied cell is put
# where it will serve: at the mean of the registers that it feeds, or, in the cone of a new
# register, at the mean of the frozen cells that drive the cone. Placement legalises it later.
read_db $::env(FLOW_ECO1_START)
set block [ord::get_db_block]
set db [ord::get_db]
write_list $build/reports/eco1_frozen.nets [lmap net [$block getNets] {$net getName}]

# patch
set cuts [dict create]
set cells [dict create]
set order {}
set data [dict create]
set clocks [dict create]
set handle [open $build/2_patch.txt]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} continue
  set words [split $line " "]
  switch [lindex $words 0] {
    cut {
      dict set cuts [lindex $words 1] [list [lindex $words 2] [lrange $words 3 end]]
    }
    cell {
      set pins [dict create]
      foreach pair [lrange $words 3 end] {
        set split [string first = $pair]
        dict set pins [string range $pair 0 [expr {$split - 1}]] [string range $pair [expr {$split + 1}] end]
      }
      dict set cells [lindex $words 1] [list [lindex $words 2] $pins]
      lappend order [lindex $words 1]
    }
    data {
      dict set data [lindex $words 1] [lindex $words 2]
    }
    clock {
      dict set clocks [lindex $words 1] [lrange $words 2 end]
    }
    alternative {
    }
    default {
      utl::error FLW 120 "eco netlist: unknown patch line: $line"
    }
  }
}
close $handle

# drivers and loads of the patch's nets
set drivers [dict create]
set loads [dict create]
dict for {name entry} $cells {
  lassign $entry master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 121 "eco netlist: no master $master_name"
  }
  dict for {pin net} $pins {
    set term [$master findMTerm $pin]
    if {$term eq "NULL"} {
      utl::error FLW 122 "eco netlist: $master_name has no pin $pin"
    }
    if {[$term getIoType] eq "OUTPUT"} {
      dict set drivers $net $name
    } else {
      dict lappend loads $net [list $name $pin]
    }
  }
}
dict for {register net} $data {
  dict lappend loads $net [list "" $register]
}

proc frozen_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 123 "eco netlist: no instance $name in the frozen database"
  }
  return $inst
}

proc frozen_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    utl::error FLW 124 "eco netlist: no net $name in the frozen database"
  }
  return $net
}

# where a frozen net is driven
proc net_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

proc is_register {master_name} {
  return [regexp {^(DFF|SDF)} $master_name]
}

# frozen registers that a copied cell feeds, through copied logic
proc endpoints {name} {
  global cells loads endpoint_memo data
  if {[dict exists $endpoint_memo $name]} {
    return [dict get $endpoint_memo $name]
  }
  dict set endpoint_memo $name {}
  lassign [dict get $cells $name] master_name pins
  set found {}
  if {![is_register $master_name]} {
    dict for {pin net} $pins {
      if {![dict exists $loads $net]} continue
      foreach load [dict get $loads $net] {
        lassign $load cell register
        if {$cell eq ""} {
          lappend found $register
        } elseif {![is_register [lindex [dict get $cells $cell] 0]]} {
          lappend found {*}[endpoints $cell]
        }
      }
    }
  }
  set found [lsort -unique $found]
  dict set endpoint_memo $name $found
  return $found
}

# frozen drivers of a copied cell's fan-in, through copied logic
proc sources {name} {
  global cells cuts drivers source_memo
  if {[dict exists $source_memo $name]} {
    return [dict get $source_memo $name]
  }
  dict set source_memo $name {}
  lassign [dict get $cells $name] master_name pins
  set found {}
  dict for {pin net} $pins {
    if {[dict exists $drivers $net] && [dict get $drivers $net] eq $name} continue
    if {[dict exists $cuts $net]} {
      lappend found [lindex [dict get $cuts $net] 1 0]
    } elseif {[dict exists $drivers $net]} {
      lappend found {*}[sources [dict get $drivers $net]]
    }
  }
  set found [lsort -unique $found]
  dict set source_memo $name $found
  return $found
}

# targets of the copied cells
set endpoint_memo [dict create]
set source_memo [dict create]
set targets [dict create]
foreach name $order {
  set points {}
  foreach register [endpoints $name] {
    lappend points [inst_center [frozen_inst $register]]
  }
  if {![llength $points]} {
    foreach net [sources $name] {
      set point [net_source [frozen_net $net]]
      if {$point ne ""} {
        lappend points $point
      }
    }
  }
  if {![llength $points]} {
    utl::error FLW 125 "eco netlist: $name has no frozen cell to stand beside"
  }
  dict set targets $name [mean_point $points]
}

# cells, with new names, and the scan twin for each new register
set added {}
dict for {name entry} $cells {
  lassign $entry master_name pins
  set master [$db findMaster $master_name]
  if {[is_register $master_name]} {
    set master [scan_master $master]
    set inst_name [db_name $name]
  } else {
    set inst_name eco1_[string trim $name _]
  }
  set inst [odb::dbInst_create $block $master $inst_name]
  lassign [dict get $targets $name] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  dict set insts $name $inst
  lappend added [$inst getName]
}

# nets: new ones for the patch's own, the nearest frozen copy for a cut point
set new_nets [dict create]
set touched [dict create]
set inverters 0
proc patch_net {net point} {
  global cuts new_nets block touched inverters added
  if {[dict exists $cuts $net]} {
    lassign [dict get $cuts $net] kind candidates
    set best ""
    foreach candidate $candidates {
      set source [net_source [frozen_net $candidate]]
      set distance [expr {abs([lindex $source 0] - [lindex $point 0]) + abs([lindex $source 1] - [lindex $point 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    set frozen [frozen_net $best]
    dict set touched [$frozen getName] 1
    if {$kind eq "same"} {
      return $frozen
    }
    # a value that the frozen netlist holds inverted gets one inverter per frozen net
    set key inverted,$best
    if {![dict exists $new_nets $key]} {
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] eco1_inverter[incr inverters]]
      set width [[$inverter getMaster] getWidth]
      $inverter setLocation [expr {[lindex $point 0] - $width / 2}] [lindex $point 1]
      $inverter setPlacementStatus PLACED
      lappend added [$inverter getName]
      [$inverter findITerm A] connect $frozen
      set output [odb::dbNet_create $block eco1_[string map {[ _ ] _ . _} $best]_n]
      [$inverter findITerm Y] connect $output
      dict set new_nets $key $output
      dict set touched [$output getName] 1
    }
    return [dict get $new_nets $key]
  }
  if {![dict exists $new_nets $net]} {
    set name eco1_[string trim [string map {[ _ ] _ . _ $ _} $net] _]
    set created [odb::dbNet_create $block $name]
    if {$created eq "NULL"} {
      utl::error FLW 126 "eco netlist: net $name exists already"
    }
    dict set new_nets $net $created
    dict set touched $name 1
  }
  return [dict get $new_nets $net]
}

dict for {name entry} $cells {
  lassign $entry master_name pins
  set inst [dict get $insts $name]
  set point [inst_center $inst]
  dict for {pin net} $pins {
    if {[is_register $master_name] && $pin eq "CLK"} continue
    set iterm [$inst findITerm $pin]
    if {$net in {"1'b0" "1'b1"}} {
      utl::error FLW 127 "eco netlist: $name/$pin is tied to a constant, which the patch cannot hold"
    }
    $iterm connect [patch_net $net $point]
  }
}

# the changed registers take their new next state
set swept_nets {}
dict for {register net} $data {
  set inst [frozen_inst $register]
  set iterm [$inst findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $net [inst_center $inst]]
  dict set touched [$old getName] 1
  lappend swept_nets [$old getName]
}

# gates that drive nothing now
set removed {}
while {[llength $swept_nets]} {
  set net [$block findNet [lindex $swept_nets 0]]
  set swept_nets [lrange $swept_nets 1 end]
  if {$net eq "NULL" || [$net getBTerms] ne ""} continue
  set driver ""
  set used 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set used 1
    }
  }
  if {$used} continue
  if {$driver ne ""} {
    set master [[$driver getMaster] getName]
    if {[is_register $master] || [[$driver getMaster] isBlock] || [string match ICG* $master]} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && ![$input isSpecial] && [$iterm isInputSignal]} {
        lappend swept_nets [$input getName]
        dict set touched [$input getName] 1
      }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}

# new registers share the scan enable of the nearest frozen register of their clock
dict for {register peers} $clocks {
  set inst [dict get $insts $register]
  set best ""
  foreach peer $peers {
    set other [frozen_inst $peer]
    if {![string match SDFH* [[$other getMaster] getName]]} continue
    set distance [distance [inst_center $inst] [inst_center $other]]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set enable [[$best findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  dict set touched [$enable getName] 1
}

drop_wires [dict keys $touched]
write_list $build/reports/eco1_netlist.added $added
write_list $build/reports/eco1_netlist.removed $removed
write_list $build/reports/eco1_netlist.nets [dict keys $touched]
utl::info FLW 128 "eco netlist: [llength $added] cells added ([dict size $cells] copied, $inverters inverters),\
  [llength $removed] removed, [dict size $data] registers take a new next state, [dict size $touched] nets changed"
write_db $build/3_netlist.odb
