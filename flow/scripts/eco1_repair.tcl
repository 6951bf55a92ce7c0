source $::env(FLOW_DIR)/scripts/eco1_common.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/clocks.tcl
set ::clock_tree_built 1

# Repair of the ECO's own nets, one mode and one corner a session: the clears are buffered and
# setup is repaired at the slow corner, hold at both, and the scan paths' hold in shift mode.
# Every frozen cell and net is don't-touch, so the repair can only size the new cells and buffer
# the new nets. Before the first route the new nets have placement estimates; after it, a session
# reads the extraction of the routed database (FLOW_ECO1_SPEF).
set source $::env(FLOW_ECO1_IN)
set target $::env(FLOW_ECO1_OUT)
set pass $::env(FLOW_ECO1_PASS)
set scene $::env(FLOW_ECO1_CORNER)
set tag eco1_repair_[file tail $target]_${pass}_$scene

set cts(hold_skip_clocks) {}
if {[info exists ::env(FLOW_ECO1_SPEF)]} {
  load_corners $build/$source.odb $scene $::env(FLOW_ECO1_SPEF)
} else {
  load_corners $build/$source.odb $scene
}
set_propagated_clock [all_clocks]
set_layers
if {![info exists ::env(FLOW_ECO1_SPEF)]} {
  estimate_parasitics -placement
}

# shift mode: the clock gates that scan_en holds open pass the test clock
if {$pass eq "shift"} {
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set enable [get_pins [get_full_name $cell]/SE]
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      set_case_analysis 0 $enable
    }
  }
}

set block [ord::get_db_block]
set new [dict create]
foreach name [eco_cells] {
  dict set new $name 1
}
report_corner_slack ${tag}_before
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Setup is repaired by trying faster masters of the same function on the new cells of each
# failing path, keeping whichever gives its endpoint the most slack. The resizer's own setup repair
# stopped with a segmentation fault on this database with the frozen objects held.
proc master_family {master} {
  if {![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master -> base drive fast vt]} {
    return {}
  }
  set family {}
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_*] {
    set name [get_name $cell]
    if {[regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $name -> other other_drive] && $other eq $base
        && $other_drive >= $drive && ![string match *xp* $name]} {
      lappend family $name
    }
  }
  return [lsort -unique $family]
}

# Paths are read in full before any cell changes, since a resize invalidates them.
proc size_new_cells {margin rounds} {
  global new
  set resized 0
  for {set round 0} {$round < $rounds} {incr round} {
    set work {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
      set cells {}
      foreach point [get_property $path points] {
        set inst [get_cells -quiet -of_objects [get_property $point pin]]
        if {$inst eq "" || ![dict exists $new [[sta::sta_to_db_inst $inst] getName]]} continue
        if {[regexp {^(DFF|SDF)} [get_name [get_lib_cells -of_objects $inst]]]} continue
        lappend cells [get_full_name $inst]
      }
      lappend work [list [get_full_name [get_property $path endpoint]] $cells]
    }
    set changed 0
    foreach item $work {
      lassign $item endpoint cells
      foreach name $cells {
        set inst [get_cells $name]
        set master [get_name [get_lib_cells -of_objects $inst]]
        set best $master
        set best_slack [get_property [get_pins $endpoint] slack_max]
        foreach candidate [master_family $master] {
          replace_cell $inst $candidate
          set slack [get_property [get_pins $endpoint] slack_max]
          if {$slack > $best_slack + 0.1} {
            set best $candidate
            set best_slack $slack
          }
        }
        replace_cell $inst $best
        if {$best ne $master} {
          incr changed
          incr resized
        }
      }
    }
    if {!$changed} break
  }
  return $resized
}

# The new cells are sized for setup on the extracted database, before the frozen objects are held:
# with them held, the timer stopped on an assertion in the first resize. Before the route the new
# nets are buffered for slew, capacitance and length. The resizer's own setup and design repair,
# run on the extraction with the frozen objects held, stopped with a segmentation fault.
if {$pass eq "func" && $scene eq [lindex $cts(corners) 0] && [info exists ::env(FLOW_ECO1_SPEF)]} {
  utl::info FLW 137 "eco repair: [size_new_cells $eco(setup_margin) 3] new cells given faster masters"
}

# every frozen cell and net held
set frozen_nets [dict create]
foreach name [read_list $build/reports/eco1_frozen.nets] {
  dict set frozen_nets $name 1
}
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $frozen_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
if {$pass eq "func" && $scene eq [lindex $cts(corners) 0] && ![info exists ::env(FLOW_ECO1_SPEF)]} {
  repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(slew_margin)
}
repair_hold $eco(hold_margin)

foreach object $held {
  $object setDoNotTouch 0
}

report_corner_slack ${tag}_after

# A gated register with less setup than eco1(move_margin) takes its gate at the input of its
# frozen driver with the most slack, where the comparison found that gating the input gates the
# output (the 'alternative' lines of the patch): an AND with the gating net, or an OR with its
# complement through a new inverter. It moves only where that input has at least
# eco1(move_gain) more slack than the register, since the gate's own delay then lands on it.
set moved_gates 0
set clear_inverters 0
set touched [dict create]
if {$pass eq "func" && $scene eq [lindex $cts(corners) 0] && [info exists ::env(FLOW_ECO1_SPEF)]} {
  set alternatives [dict create]
  foreach line [read_list $build/2_patch.txt] {
    if {[lindex $line 0] eq "alternative"} {
      dict set alternatives [db_name [lindex $line 1]] [lrange $line 2 end]
    }
  }
  set moves {}
  foreach path [find_timing_paths -path_delay max -slack_max $eco1(move_margin) -group_path_count 200 \
                  -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $endpoint]
    if {$cell eq ""} continue
    set register [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $alternatives $register]} continue
    set best ""
    foreach alternative [dict get $alternatives $register] {
      lassign [split $alternative /] cell input
      set slack [get_property [get_pins [db_name $cell]/$input] slack_max]
      if {$best eq "" || $slack > $best_slack} {
        set best $alternative
        set best_slack $slack
      }
    }
    set register_slack [get_property $endpoint slack_max]
    if {$best ne "" && $best_slack > $register_slack + $eco1(move_gain)} {
      lappend moves [list $register $best $register_slack $best_slack]
    }
  }
  foreach move $moves {
    lassign $move register pin register_slack input_slack
    set flop [$block findInst $register]
    set data [$flop findITerm D]
    set gated [$data getNet]
    set gate [[$gated getFirstOutput] getInst]
    if {![dict exists $new [$gate getName]] || ![string match AND2* [[$gate getMaster] getName]]} continue
    set frozen_output [[$gate findITerm A] getNet]
    lassign [split $pin /] cell input kind
    set input_iterm [[$block findInst [db_name $cell]] findITerm $input]
    set input_net [$input_iterm getNet]
    if {$kind eq "or"} {
      set gating [[$gate findITerm B] getNet]
      set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_SL] \
        eco1_clear_inverter[incr clear_inverters]]
      lassign [$gate getLocation] x y
      $inverter setLocation $x $y
      $inverter setPlacementStatus PLACED
      [$inverter findITerm A] connect $gating
      set clear [odb::dbNet_create $block eco1_clear$clear_inverters]
      [$inverter findITerm Y] connect $clear
      [$gate findITerm B] disconnect
      [$gate findITerm B] connect $clear
      $gate swapMaster [[ord::get_db] findMaster OR2x2_ASAP7_75t_SL]
      foreach net [list $gating $clear] {
        dict set touched [$net getName] 1
      }
    }
    $data disconnect
    $data connect $frozen_output
    $input_iterm disconnect
    $input_iterm connect $gated
    [$gate findITerm A] disconnect
    [$gate findITerm A] connect $input_net
    foreach net [list $gated $frozen_output $input_net] {
      dict set touched [$net getName] 1
    }
    incr moved_gates
    utl::info FLW 138 [format "eco repair: the clear gate of %s moves to %s (%.1f ps there, %.1f ps at the register)" \
      $register $pin $input_slack $register_slack]
  }
}

# new and changed cells
set added {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    if {![dict exists $new $name]} {
      utl::error FLW 135 "eco repair: frozen cell $name changed"
    }
    incr changed
  } else {
    lappend added $name
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
write_list $build/reports/eco1_repair_[file tail $target]_${pass}_$scene.added $added
legalise_new_cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $new $name] && ![dict exists $before $name]} continue
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
drop_wires [dict keys $touched]
utl::info FLW 136 "eco repair $pass $scene: [llength $added] cells added, $changed new cells sized or moved,\
  $moved_gates clear gates moved, [dict size $touched] nets to route"
write_db $build/$target.odb
