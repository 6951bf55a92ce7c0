source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/clocks.tcl
source $::env(FLOW_DIR)/scripts/schedule.tcl
source $::env(FLOW_DIR)/scripts/reroute.tcl
set ::clock_tree_built 1

# The scheduled pins are measured one corner a session, because with several corners loaded a
# generated clock's latency mixes them, and at their late arrival, as the skew check measures
# them (release-r3's trims took the mid arrival, which read request FIFO 3 at +9.1 ps where the
# check read +15.7 ps). A session at FF (FLOW_TRIM_CORNER=FF) only measures each pin against its
# FF offset and writes the errors; the session at SS then sizes or moves each chain for both
# corners together: a change's effect at FF is taken as trim(ff_ratio) times its effect at SS,
# measured at SS, and the change kept is the one with the smaller of the two errors' larger
# magnitude. The routed database is read with its extraction before the constraints, as
# sign-off reads it. On the global route the pins are only reported: resizing there
# re-estimates the chain nets (a partition pin that read 13.1 ps early read 55 to 85 ps early at
# every size of its buffers), and once routed the pins landed from 23 ps earlier to 20 ps later
# than there on the same taps (route-r7), so neither sizes nor taps can be chosen on that view.
set source $::env(FLOW_TRIM_IN)
set target_db $::env(FLOW_TRIM_OUT)
set slow [lindex $cts(corners) 0]
set fast [lindex $cts(corners) 1]
set scene [expr {[info exists ::env(FLOW_TRIM_CORNER)] ? $::env(FLOW_TRIM_CORNER) : $slow}]
set measure_only [expr {$scene ne $slow}]
set routed [expr {$source ne "7_1_grt"}]
if {$routed} {
  load_corners $build/$source.odb $scene $build/$source.spef
} else {
  load_corners $build/$source.odb $scene
}
set_propagated_clock [all_clocks]
set_layers
if {!$routed} {
  estimate_parasitics -global_routing
}
set ::schedule_full_update 1
set ::trim_index 0
set ::idle_delays {}
set tag trim_$source
# A closing trim round (flow/scripts/trim_rounds.sh) gives FLOW_TRIM_ACCEPT in ps: the session
# first measures every pin at both corners on the extraction of its input, changes nothing where
# no pin is further off than that, and otherwise trims only the pins further off, since every
# chain that a trim changes is routed again and may land on other layers than the ones it was
# timed on. FLOW_TRIM_MEASURE=1 measures at SS in the same way and changes nothing.
set accept [expr {[info exists ::env(FLOW_TRIM_ACCEPT)] ? $::env(FLOW_TRIM_ACCEPT) : ""}]
set measure_ss [expr {[info exists ::env(FLOW_TRIM_MEASURE)] && $::env(FLOW_TRIM_MEASURE) eq "1"}]
if {($accept ne "" || $measure_ss) && ($measure_only || !$routed)} {
  utl::error FLW 143 "clock trim: a closing round measures at $slow on a routed database, not at $scene on $source"
}

# clock of a scheduled pin: the one that arrives there, or at a forwarded clock's port its own
proc arriving_clock {pin} {
  arrivals_to $pin
  set own {}
  foreach clock [all_clocks] {
    foreach clock_source [get_property $clock sources] {
      if {[get_full_name $clock_source] eq [get_full_name $pin]} {
        lappend own [get_name $clock]
      }
    }
  }
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock} [$path tag] -> clock] && $clock ni $own && $clock ni $found} {
        lappend found $clock
      }
    }
    $paths finish
  }
  if {![llength $found]} {
    set found $own
  }
  if {[llength $found] != 1} {
    utl::error FLW 60 "clock trim: [get_full_name $pin] has clocks {$found}, want one"
  }
  return [lindex $found 0]
}

# buffers from a scheduled pin back to its tap: the offset buffer or port buffer, then the chain
# with the delay cells of earlier trims
proc trim_cells {measured} {
  set block [ord::get_db_block]
  if {[string first / $measured] < 0} {
    set net [[$block findBTerm $measured] getNet]
  } else {
    set net [[$block findITerm $measured] getNet]
  }
  set cells {}
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    set name [$inst getName]
    if {[llength $cells] && ![regexp {^clock_(chain|trim)_} $name]} break
    if {![string match clock_shape_* $name]} {
      lappend cells $inst
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} break
  }
  return $cells
}

# a delay cell ahead of a buffer's input, beside it
proc insert_delay {cell master index} {
  set block [ord::get_db_block]
  # names left by an earlier trim of the same database are skipped, since odb creates no second
  # instance of one name (the first closing trim of route-r8 stopped on clock_trim_1)
  while {[$block findInst clock_trim_$index] ne "NULL" || [$block findNet clock_trim_${index}_clk] ne "NULL"} {
    set index [incr ::trim_index]
  }
  set name clock_trim_$index
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # a Verilog netlist cannot hold an instance and a net of one name
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  set input [$cell findITerm A]
  set source [$input getNet]
  $input disconnect
  [$delay findITerm A] connect $source
  [$delay findITerm Y] connect $net
  $input connect $net
  foreach supply {VDD VSS} {
    [$delay findITerm $supply] connect [$block findNet $supply]
  }
  $delay setLocation {*}[$cell getLocation]
  $delay setPlacementStatus PLACED
  return $delay
}

# Take a delay cell out of its chain but keep the instance until every pin is trimmed, because
# destroying instances under a live timing graph crashed the tool.
proc bypass_delay {delay} {
  set output [[$delay findITerm Y] getNet]
  set source [[$delay findITerm A] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $delay} continue
    $iterm disconnect
    $iterm connect $source
  }
  [$delay findITerm A] disconnect
  [$delay findITerm Y] disconnect
  lappend ::idle_delays $delay $output
}

# late arrival of a clock's rising edge at a pin in one scene, as the skew check reads it
proc late_arrival {pin scene clock} {
  arrivals_to $pin
  set found ""
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) [v^] \(clock} [$path tag] -> path_scene path_clock]} continue
      if {$path_scene ne $scene || ($clock ne "" && $path_clock ne $clock)} continue
      if {$found eq "" || [$path arrival] > $found} {
        set found [$path arrival]
      }
    }
    $iterator finish
  }
  if {$found eq ""} {
    return ""
  }
  return [sta::time_sta_ui $found]
}

proc pin_error {measured scene clock target} {
  sta::arrivals_invalid
  set arrival [late_arrival [sta_pin $measured] $scene $clock]
  if {$arrival eq ""} {
    utl::error FLW 61 "clock trim: no clock arrives at $measured"
  }
  return [expr {$arrival - $target}]
}

# The offsets count from the mean of the unscheduled core_clk and cfg_clk registers of the flat
# chip, as the flat check counts them. A partition's registers arrive at its clock pin plus their
# mean insertion below it, which the partition's flow wrote beside its timing views.
proc flat_register_mean {scene} {
  global floorplan
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  set seen {}
  foreach clock {core_clk cfg_clk} {
    foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
      set name [get_full_name $pin]
      if {[is_macro_pin $pin] || [dict exists $seen $name]} continue
      dict set seen $name 1
      set arrival [late_arrival $pin $scene $clock]
      if {$arrival eq ""} continue
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  set top $count
  foreach {block views} $floorplan(blocks) {
    set file $views/${block}_$scene.clock
    if {![file exists $file]} {
      utl::error FLW 66 "clock trim: no register figures of $block at $file"
    }
    set handle [open $file]
    set figures [dict create {*}[split [string trim [read $handle]] "\t\n"]]
    close $handle
    set clock [dict get $figures clock]
    # The partition's registers are counted at the partition pin's late arrival plus their mean
    # insertion below the pin between early and late, which came nearest the flat check: on
    # route-r8 the flat late arrival of each partition's registers was its pin's late arrival
    # plus 118.6 ps at SS, where the partition's own view gives 121.4 ps (mean_insertion_ps) and
    # 131.4 ps at its late arrival from an ideal clock port (mean_late_insertion_ps).
    set ::block_insertion($block) [dict get $figures mean_insertion_ps]
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $block} continue
      set arrival [late_arrival [get_pins [$inst getName]/$clock] $scene $clock]
      if {$arrival eq ""} {
        utl::error FLW 67 "clock trim: no $clock arrival at [$inst getName]/$clock"
      }
      set registers [dict get $figures registers]
      set sum [expr {$sum + $registers * ($arrival + $::block_insertion($block))}]
      incr count $registers
    }
  }
  utl::info FLW 68 [format "clock trim: register mean %.1f ps at %s over %d registers, %d of them at the top" \
    [expr {$sum / $count}] $scene $count $top]
  return [expr {$sum / $count}]
}

# The two corners' errors of the pin being trimmed: at SS as measured, and at FF as measured by
# the FF session plus trim(ff_ratio) times the change at SS since the pin's first measurement.
# With no FF figure (the global route's report), the FF error follows the SS one.
proc joint_errors {measured scene clock target} {
  global trim
  set error [pin_error $measured $scene $clock $target]
  if {$::pin_fast_error eq ""} {
    return [list $error $error]
  }
  return [list $error [expr {$::pin_fast_error + $trim(ff_ratio) * ($error - $::pin_slow_error)}]]
}

# the larger magnitude of the two corners' errors
proc joint_cost {errors} {
  return [expr {max(abs([lindex $errors 0]), abs([lindex $errors 1]))}]
}

# Size the buffers nearest a pin, one at a time, each to the size that brings the pin nearest its
# targets at both corners. Returns the errors and the sizes chosen.
proc size_trim_cells {measured scene clock target} {
  global cts
  set errors [joint_errors $measured $scene $clock $target]
  set changes {}
  foreach cell [lrange [trim_cells $measured] 0 [expr {$cts(trim_depth) - 1}]] {
    set master [$cell getMaster]
    # an earlier trim's delay cell may also become a buffer
    set masters $cts(offset_masters)
    if {[string match clock_trim_* [$cell getName]]} {
      set masters $cts(trim_delay_cells)
      foreach name $cts(offset_masters) {
        if {$name ni $masters} {
          lappend masters $name
        }
      }
    }
    foreach name $masters {
      $cell swapMaster [[ord::get_db] findMaster $name]
      set trial [joint_errors $measured $scene $clock $target]
      if {[joint_cost $trial] < [joint_cost $errors]} {
        set errors $trial
        set master [$cell getMaster]
      }
    }
    $cell swapMaster $master
    lappend changes [$cell getName]:[$master getName]
    if {[joint_cost $errors] <= $cts(trim_tolerance) / 2.0} break
  }
  return [list [joint_errors $measured $scene $clock $target] $changes]
}

# manhattan distance from a point to the nearest pin of a net, in um
proc net_distance {net x y} {
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] px py
    set distance [expr {(abs($px - $x) + abs($py - $y)) / 1000.0}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# Move a chain to another net of its clock's tree: the cell at the chain's tap end is taken off
# its tap net and hung on a tree net near it whose arrival brings the pin nearest its target.
# Candidates are ranked by their driver's arrival plus the chain's present delay from its tap,
# and the best few are measured. The trials keep the nets' parasitics as read, without the stub
# to the moved cell, because estimating one net again on an extracted database crashed the tool;
# the closing trims measure the moved chains again on a new extraction. Returns the old and new
# tap nets, or nothing where no candidate does better.
proc move_tap {measured scene clock target} {
  global cts trim
  set block [ord::get_db_block]
  set head [lindex [trim_cells $measured] end]
  set input [$head findITerm A]
  set old [$input getNet]
  # a forwarded clock's chain carries the clock that it is generated from
  set tap_clock [arriving_clock [get_pins [$head getName]/A]]
  set tap_arrival [late_arrival [get_pins [$head getName]/A] $scene $tap_clock]
  if {$tap_arrival eq ""} {
    utl::error FLW 69 "clock trim: no $tap_clock arrival at the tap end of the chain of $measured"
  }
  set wanted [expr {$tap_arrival - [pin_error $measured $scene $clock $target]}]
  lassign [$head getLocation] x y

  set ranked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $old || [llength [$net getBTerms]]} continue
    set driver [driver_iterm $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {[regexp {^clock_(chain|offset|trim|shape)_} [$inst getName]]} continue
    set distance [net_distance $net $x $y]
    if {$distance > $trim(retap_radius)} continue
    set driven [late_arrival [get_pins [$inst getName]/Y] $scene $tap_clock]
    if {$driven eq ""} continue
    lappend ranked [list [expr {abs($driven - $wanted)}] $net $driven $distance]
  }
  set ranked [lrange [lsort -real -index 0 $ranked] 0 [expr {$trim(retap_trials) - 1}]]

  set best [list $old [joint_errors $measured $scene $clock $target]]
  foreach candidate $ranked {
    lassign $candidate -> net
    $input disconnect
    $input connect $net
    set trial [joint_errors $measured $scene $clock $target]
    if {[joint_cost $trial] < [joint_cost [lindex $best 1]]} {
      set best [list $net $trial]
    }
  }
  $input disconnect
  $input connect [lindex $best 0]
  if {[lindex $best 0] eq $old} {
    utl::info FLW 85 [format "clock trim %s: no tree net within %g um does better than %s" $measured \
      $trim(retap_radius) [$old getName]]
    return {}
  }
  utl::info FLW 86 [format "clock trim %s: %s moved from %s to %s, %.1f ps off at %s and %.1f at %s" $measured \
    [$head getName] [$old getName] [[lindex $best 0] getName] [lindex $best 1 0] $::slow [lindex $best 1 1] $::fast]
  return [list $old [lindex $best 0]]
}

# the schedule's offsets at this session's corner: offset_ps at SS, offset_ff_ps at FF
proc corner_schedule {file scene} {
  set handle [open $file]
  set header [split [gets $handle] "\t"]
  set column [lsearch -exact $header [expr {$scene eq $::slow ? "offset_ps" : "offset_ff_ps"}]]
  if {$column < 0} {
    utl::error FLW 87 "clock trim: $file has no offset column for $scene"
  }
  set rows {}
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} continue
    set fields [split $line "\t"]
    lappend rows [lindex $fields 0] [lindex $fields $column]
  }
  close $handle
  return $rows
}

# one measured pin an instance or port that the schedule moves
set block [ord::get_db_block]
set entries {}
foreach {pattern offset} [corner_schedule $cts(schedule) $scene] {
  if {[string first / $pattern] < 0} {
    lappend entries $pattern $offset
    continue
  }
  set seen {}
  foreach pin [get_pins $pattern] {
    set name [get_full_name $pin]
    set inst [[$block findITerm $name] getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    lappend entries $name $offset
  }
}

# The FF session's errors, which the SS session trims against as well
set fast_errors {}
set fast_file $build/reports/${tag}_$fast.tsv
if {!$measure_only} {
  if {![file exists $fast_file]} {
    utl::error FLW 88 "clock trim: no $fast errors at $fast_file; the $fast session runs first"
  }
  set handle [open $fast_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] pin -> -> error
    dict set fast_errors $pin $error
  }
  close $handle
}

# target arrival of a scheduled pin: the mean plus its offset, where a partition's clock pin aims
# its registers at the mean; returns the target and the offset
proc pin_target {measured offset mean} {
  if {[string first / $measured] >= 0} {
    set master [[[[ord::get_db_block] findITerm $measured] getInst] getMaster]
    if {[$master isBlock] && [info exists ::block_insertion([$master getName])]} {
      set offset [format %.1f [expr {-$::block_insertion([$master getName])}]]
    }
  }
  return [list [expr {$mean + $offset}] $offset]
}

# A closing round's measurement of every pin before any change: the larger magnitude of its SS
# error and of its FF error as the FF session measured it on the same extraction.
if {$accept ne "" || $measure_ss} {
  sta::worst_slack_cmd max
  set mean [flat_register_mean $scene]
  set worst 0.0
  set worst_pin ""
  foreach {measured offset} $entries {
    lassign [pin_target $measured $offset $mean] target
    set clock [arriving_clock [sta_pin $measured]]
    set error [pin_error $measured $scene $clock $target]
    if {![dict exists $fast_errors $measured]} {
      utl::error FLW 89 "clock trim: no $fast error of $measured in $fast_file"
    }
    set cost [joint_cost [list $error [dict get $fast_errors $measured]]]
    if {$cost > $worst} {
      set worst $cost
      set worst_pin $measured
    }
  }
  set accepted [expr {$measure_ss || $worst <= $accept}]
  set handle [open $build/reports/$tag.worst w]
  puts $handle "worst_ps\tpin\taccepted"
  puts $handle [format "%.1f\t%s\t%d" $worst $worst_pin $accepted]
  close $handle
  utl::info FLW 144 [format "clock trim round on %s: worst pin %s %.1f ps off at %s or %s on its extraction%s" \
    $source $worst_pin $worst $slow $fast [expr {$accepted ? ", no change" : ", trimmed beyond $accept ps"}]]
  if {$accepted} {
    exit
  }
}

set before [placement_snapshot]
if {$routed && !$measure_only} {
  global_route -start_incremental
}

# Tree buffers whose register or macro clock pins see more slew than the tree allows are sized
# first, so that the scheduled pins are trimmed against the final tree; the schedule's own chains
# are left to the trim, and slew at buffer inputs inside the tree is not limited. A leaf whose
# pins spread over more than trim(split_span) um of half perimeter is split instead: the half of
# its pins farther along its longer side gets a buffer of the leaf driver's size of its own, at
# that half's centre and fed from the driver's input net, since a larger driver does not help a
# long wire (route-r8: a leaf of 24 pins over 92 x 4 um read 78.0 ps at TT as a BUFx16f).
proc split_leaf {inst net sinks} {
  global trim
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set ordered {}
  foreach iterm $sinks {
    lappend ordered [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set ordered [lsort -integer -index 0 $ordered]
  set moved [lrange $ordered [expr {[llength $ordered] / 2}] end]
  set index 1
  while {[$block findInst clock_split_$index] ne "NULL" || [$block findNet clock_split_${index}_clk] ne "NULL"} {
    incr index
  }
  set buffer [odb::dbInst_create $block [$inst getMaster] clock_split_$index]
  set output [odb::dbNet_create $block clock_split_${index}_clk]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$inst findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  foreach supply {VDD VSS} {
    [$buffer findITerm $supply] connect [$block findNet $supply]
  }
  set sx 0
  set sy 0
  foreach entry $moved {
    set iterm [lindex $entry 1]
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {$sx / [llength $moved]}] [expr {$sy / [llength $moved]}]
  $buffer setPlacementStatus PLACED
  utl::info FLW 84 [format "clock trim: %s split, %d of its %d pins over %.1f x %.1f um to %s" [$net getName] \
    [llength $moved] [llength $sinks] [expr {$width / 1000.0}] [expr {$height / 1000.0}] [$buffer getName]]
  return [list [$inst findITerm A] $net $output]
}

set upsized 0
set splits {}
set split_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_iterm $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  if {[lsearch -exact [concat $cts(buffers) $cts(root_buffer)] [[$inst getMaster] getName]] < 0} continue
  if {[regexp {^clock_(chain|offset|trim|shape)_} [$inst getName]]} continue
  set worst 0.0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
    lappend sinks $iterm
    set pin [get_pins -quiet [$iterm getName]]
    if {![llength $pin]} continue
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst <= $cts(trim_leaf_slew)} continue
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
    [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  utl::info FLW 63 [format "clock trim: %s drives %.1f ps of slew from %s, pins over %.1f um of half perimeter" \
    [$net getName] $worst [$inst getName] $span]
  if {!$routed || $measure_only} continue
  if {$span > $trim(split_span) && [llength $sinks] >= 4} {
    lappend splits [list $inst $net $sinks]
  } elseif {[[$inst getMaster] getName] ne $cts(root_buffer)} {
    $inst swapMaster [[ord::get_db] findMaster $cts(root_buffer)]
    incr upsized
  }
}
foreach split $splits {
  lassign [split_leaf {*}$split] -> old new
  lappend split_nets $old $new
}
# Size the buffers nearest each pin that is off its offset at either corner by more than the
# tolerance, aiming at no error at both, and where sizing cannot reach, move its chain to
# another tap.
sta::worst_slack_cmd max
set mean [flat_register_mean $scene]
set rows {}
set moved_nets {}
foreach {measured offset} $entries {
  set clock [arriving_clock [sta_pin $measured]]
  lassign [pin_target $measured $offset $mean] target offset
  set error [pin_error $measured $scene $clock $target]
  set ::pin_slow_error $error
  set ::pin_fast_error ""
  if {!$measure_only && [dict exists $fast_errors $measured]} {
    set ::pin_fast_error [dict get $fast_errors $measured]
  } elseif {!$measure_only && $routed} {
    utl::error FLW 89 "clock trim: no $fast error of $measured in $fast_file"
  }
  set errors [joint_errors $measured $scene $clock $target]
  set first $errors
  set changes {}
  if {$routed && !$measure_only && [joint_cost $errors] > ($accept ne "" ? $accept : $cts(trim_tolerance))} {
    lassign [size_trim_cells $measured $scene $clock $target] errors changes
    # A closing round only sizes: a moved chain's new stub and a new delay cell's input are timed
    # without their wires (the extracted nets have no node for the new pin), and in repair-r7's
    # second closing trim the four pins that got a delay cell landed 24.8 to 38.1 ps late.
    if {$accept eq "" && [joint_cost $errors] > $cts(trim_tolerance)} {
      set moved [move_tap $measured $scene $clock $target]
      if {[llength $moved]} {
        lappend moved_nets {*}$moved
        lassign [size_trim_cells $measured $scene $clock $target] errors sizes
        lappend changes tap:[[lindex $moved 1] getName] {*}$sizes
      }
    }

    # A pin still early at both corners gets delay cells ahead of its buffer, since a smaller
    # buffer on a light load is hardly slower: the cfg_clk gate's offset buffer gained 1 ps from
    # BUFx4 to BUFx2.
    set cell [lindex [trim_cells $measured] 0]
    while {$accept eq "" && [joint_cost $errors] > $cts(trim_tolerance) && max([lindex $errors 0], [lindex $errors 1]) < 0 &&
        [llength $changes] < 8} {
      set delay [insert_delay $cell [lindex $cts(trim_delay_cells) 0] [incr ::trim_index]]
      set best ""
      foreach master $cts(trim_delay_cells) {
        $delay swapMaster [[ord::get_db] findMaster $master]
        set trial [joint_errors $measured $scene $clock $target]
        if {$best eq "" || [joint_cost $trial] < [joint_cost [lindex $best 1]]} {
          set best [list $master $trial]
        }
      }
      if {[joint_cost [lindex $best 1]] >= [joint_cost $errors]} {
        bypass_delay $delay
        set errors [joint_errors $measured $scene $clock $target]
        break
      }
      $delay swapMaster [[ord::get_db] findMaster [lindex $best 0]]
      set cell $delay
      lappend changes [$cell getName]:[lindex $best 0]
      set errors [joint_errors $measured $scene $clock $target]
    }
  }
  if {$measure_only} {
    utl::info FLW 62 [format "clock trim %s (%s): %.1f ps off %+g at %s" $measured $clock [lindex $first 0] \
      $offset $scene]
  } else {
    utl::info FLW 62 [format "clock trim %s (%s): %.1f ps off %+g at %s and %.1f at %s before, %.1f and %.1f after %s" \
      $measured $clock [lindex $first 0] $offset $scene [lindex $first 1] $fast [lindex $errors 0] [lindex $errors 1] \
      [join $changes " "]]
  }
  lappend rows [list $measured $clock $offset [lindex $first 0] [lindex $errors 0] [lindex $first 1] [lindex $errors 1]]
}

# At FF the errors as measured; at SS the errors at SS and those at FF before and after, the
# ones after predicted from the change at SS.
set handle [open $build/reports/[expr {$measure_only ? "${tag}_$scene" : $tag}].tsv w]
if {$measure_only} {
  puts $handle "pin\tclock\tplanned_ps\terror_ps"
} else {
  puts $handle "pin\tclock\tplanned_ps\tbefore_ps\tafter_ps\tbefore_${fast}_ps\tafter_${fast}_predicted_ps"
}
foreach row $rows {
  if {$measure_only} {
    puts $handle [join [list {*}[lrange $row 0 2] [format %.1f [lindex $row 3]]] \t]
  } else {
    puts $handle [join [list {*}[lrange $row 0 2] {*}[lmap value [lrange $row 3 end] {format %.1f $value}]] \t]
  }
}
close $handle
if {$measure_only} {
  exit
}
# before detailed routing, the electrical limits in the same single-corner view
if {!$routed} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set log [utl::teeStringEnd]
  set handle [open $build/reports/$tag.electrical.rpt w]
  puts $handle $log
  close $handle
  utl::info FLW 65 "clock trim: [regexp -all {VIOLATED} $log] slew, capacitance or fanout violations at $scene"
  exit
}

foreach {delay net} $::idle_delays {
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
}
utl::info FLW 64 "clock trim: $upsized leaf drivers sized, [llength $splits] leaves split,\
  [expr {[llength $moved_nets] / 2}] chains moved"
legalise_and_reroute $before $tag [lsort -unique [concat $moved_nets $split_nets]]
save_checkpoint $build/$target_db.odb
