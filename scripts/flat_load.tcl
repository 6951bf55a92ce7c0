# flat hierarchy in sta for flat_timing.tcl and clock_skew.tcl

sta::set_thread_count 2
suppress_msg 1212

proc flat_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flat(failures) {}
set flat(results) {}

proc flat_fail {message} {
  global flat
  puts "$flat(script): FAIL $message"
  lappend flat(failures) $message
}

proc flat_stop {message} {
  global flat
  puts "$flat(script): FAIL $message"
  exit 1
}

proc flat_result {name value verdict} {
  global flat
  puts [format "%s: %-36s %14s  %s" $flat(script) $name $value $verdict]
  lappend flat(results) [list $name $value $verdict]
  if {[string match FAIL* $verdict]} {
    lappend flat(failures) $name
  }
}

proc flat_finish {} {
  global flat
  set handle [open $flat(out)/$flat(script)/$flat(mode)/$flat(corner)/summary.tsv w]
  puts $handle "item\tvalue\tverdict"
  foreach result $flat(results) {
    puts $handle [join $result \t]
  }
  close $handle
  if {[llength $flat(failures)]} {
    puts "$flat(script): FAIL $flat(top) $flat(mode) $flat(corner): [llength $flat(failures)] failed"
    exit 1
  }
  puts "$flat(script): PASS $flat(top) $flat(mode) $flat(corner)"
  exit 0
}

proc flat_need {path} {
  if {$path eq "" || ![file readable $path]} {
    flat_stop "missing file '$path'"
  }
  return $path
}

# inputs
set flat(top) [flat_setting TOP bonaire_hsm]
set flat(block) [string map {none {}} [flat_setting BLOCK hsm_layer]]
set flat(mode) [flat_setting MODE func]
set flat(corner) [flat_setting CORNER SS]
set flat(out) [flat_setting OUT build/own_checks]
set flat(clocks) [flat_setting CLOCKS propagated]
set top_dir [flat_setting TOP_DIR build/signoff/$flat(top)]
set flat(top_netlist) [flat_need [flat_setting TOP_NETLIST $top_dir/layout/final.v]]
# TOP_SPEF=none serves development before the top is placed; its nets then count as unannotated
set flat(top_spef) [flat_setting TOP_SPEF $top_dir/parasitics/$flat(corner).spef]
if {$flat(top_spef) ne "none"} {
  flat_need $flat(top_spef)
}
set flat(sdc) [flat_need [flat_setting SDC constraints/$flat(top).$flat(mode).sdc]]
if {$flat(block) ne ""} {
  set block_dir [flat_setting BLOCK_DIR build/signoff/$flat(block)]
  set flat(block_netlist) [flat_need [flat_setting BLOCK_NETLIST $block_dir/layout/final.v]]
  set flat(block_spef) [flat_need [flat_setting BLOCK_SPEF $block_dir/parasitics/$flat(corner).spef]]
  set flat(block_sdc) [flat_need [flat_setting BLOCK_SDC constraints/$flat(block).$flat(mode).sdc]]
}
if {$flat(corner) ni {SS TT FF}} {
  flat_stop "unknown corner $flat(corner)"
}
if {$flat(clocks) ni {propagated ideal}} {
  flat_stop "CLOCKS must be propagated or ideal"
}
file mkdir $flat(out)/$flat(script)/$flat(mode)/$flat(corner)

# libraries of the corner: every threshold voltage, the same families that the flow maps to, and the macros' typical view
set libdir [flat_setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set files [lsort [glob -nocomplain $libdir/asap7sc7p5t_${family}_${vt}_$flat(corner)_nldm_*.lib*]]
    if {![llength $files]} {
      flat_stop "no $family $vt library at $flat(corner) in $libdir"
    }
    read_liberty [lindex $files 0]
  }
}
set flat(macros) {fakeram7_256x32 fakeregfile_32x46}
foreach macro $flat(macros) {
  read_liberty [flat_need $libdir/$macro.lib]
}

# netlists, linked flat; a cell without a model is a black box and stops the run
if {$flat(block) ne ""} {
  read_verilog $flat(block_netlist)
}
read_verilog $flat(top_netlist)
if {![link_design $flat(top)]} {
  flat_stop "link of $flat(top) failed"
}
set black_boxes 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    incr black_boxes
    if {$black_boxes <= 5} {
      puts "$flat(script): no model for [get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
}
if {$black_boxes} {
  flat_stop "$black_boxes cells have no Liberty model"
}
set flat(instances) {}
if {$flat(block) ne ""} {
  foreach cell [get_cells -hierarchical -filter "ref_name == $flat(block)" *] {
    lappend flat(instances) [get_full_name $cell]
  }
  if {![llength $flat(instances)]} {
    flat_stop "$flat(top) holds no instance of $flat(block)"
  }
}
puts "$flat(script): $flat(top) $flat(mode) $flat(corner), partitions: [join $flat(instances) {, }]"

# parasitics: the top's, then the partition's once for every instance
proc flat_read_spef {file args} {
  set handle [open $file]
  set divider /
  for {set line 0} {$line < 40 && [gets $handle text] >= 0} {incr line} {
    if {[regexp {^\*DIVIDER\s+(\S)} $text -> divider]} break
  }
  close $handle
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}
if {$flat(top_spef) ne "none"} {
  flat_read_spef $flat(top_spef)
} else {
  puts "$flat(script): DEVELOPMENT no parasitics for $flat(top)"
}
foreach instance $flat(instances) {
  flat_read_spef $flat(block_spef) -path $instance
}

# the top's constraints, as after the tree
if {$flat(clocks) eq "propagated"} {
  set ::clock_tree_built 1
}

# at_mean_arrival measures every register clock pin on each call, about ten seconds here. Each clock is measured once
# and again only after a command other than a port delay, because port delays leave the clock arrivals as they are.
set flat(arrivals) {}
proc flat_forget_arrivals {args} {
  set ::flat(arrivals) {}
}
proc flat_mean_arrival {clock} {
  global flat
  if {![dict exists $flat(arrivals) $clock]} {
    dict set flat(arrivals) $clock [::flat_measured_at_mean_arrival $clock]
  }
  return [dict get $flat(arrivals) $clock]
}
proc flat_cache_mean_arrival {args} {
  if {[info procs ::at_mean_arrival] eq ""} return
  # Sign-off's measure leaves the macros out of the register mean, but finds them in the database,
  # which sta does not have; without this the mean counted the macros and a hit store could serve
  # as the reference pin of the scan ports.
  if {[info procs ::clock_arrival::macros] ne ""} {
    proc ::clock_arrival::macros {} { return $::flat(macros) }
  }
  if {[info commands ::flat_measured_at_mean_arrival] ne ""} {
    rename ::flat_measured_at_mean_arrival {}
  }
  rename ::at_mean_arrival ::flat_measured_at_mean_arrival
  interp alias {} ::at_mean_arrival {} flat_mean_arrival
  flat_forget_arrivals
}
set changes {}
foreach pattern {set_* unset_* create_* remove_* delete_* reset_* read_* link_* connect_* disconnect_* make_* replace_* insert_* group_path} {
  foreach command [info commands $pattern] {
    if {$command ni {set_input_delay set_output_delay}} {
      lappend changes $command
    }
  }
}
foreach command $changes {
  trace add execution $command enter flat_forget_arrivals
}
trace add execution source leave flat_cache_mean_arrival
read_sdc $flat(sdc)
trace remove execution source leave flat_cache_mean_arrival
foreach command $changes {
  trace remove execution $command enter flat_forget_arrivals
}
if {[info commands ::flat_measured_at_mean_arrival] ne ""} {
  rename ::at_mean_arrival {}
  rename ::flat_measured_at_mean_arrival ::at_mean_arrival
}

# a command as sta defines it, also while the partition's constraints are replayed
proc flat_original {command args} {
  if {[info commands ::flat_real_$command] ne ""} {
    return [::flat_real_$command {*}$args]
  }
  return [::$command {*}$args]
}

# the partition's own exceptions inside each copy; its clocks, ports and budgets are the top's business
proc flat_block_clock {instance port} {
  set pin [get_pins $instance/$port]
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -of_objects $pin]
    set ports [flat_original get_ports -quiet -of_objects $net]
    if {[llength $ports]} {
      return [get_full_name [lindex $ports 0]]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
    if {[llength $drivers] != 1} {
      flat_stop "cannot trace $instance/$port back to a port"
    }
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $drivers] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      flat_stop "$instance/$port is driven through [get_full_name $drivers], which has [llength $inputs] inputs"
    }
    set pin $inputs
  }
  flat_stop "cannot trace $instance/$port back to a port"
}

proc flat_top_clocks {ports} {
  set names {}
  foreach clock [flat_original all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] in $ports && [get_full_name $clock] ni $names} {
        lappend names [get_full_name $clock]
      }
    }
  }
  return $names
}

proc flat_scope {instance} {
  sta::redirect_string_begin
  if {$instance eq ""} {
    current_instance
  } else {
    current_instance $instance
  }
  sta::redirect_string_end
}

set flat(skipped) 0
proc flat_apply_block_exceptions {instance} {
  global flat
  set ignored {create_clock create_generated_clock set_clock_uncertainty set_timing_derate set_case_analysis
    set_driving_cell set_load set_input_delay set_output_delay set_input_transition set_clock_latency
    set_clock_transition set_max_transition set_max_capacitance set_max_fanout}
  set passed {set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing}
  set replaced [concat $ignored $passed get_clocks get_ports all_inputs all_outputs at_mean_arrival mean_clock_arrival source]
  foreach command $replaced {
    rename ::$command ::flat_real_$command
  }

  # clock names of the partition, as created on its ports
  set ::flat_clock_ports {}
  foreach command $ignored {
    proc ::$command {args} "::flat_note_clock $command \$args"
  }
  proc ::flat_note_clock {command arguments} {
    if {$command ni {create_clock create_generated_clock}} return
    set name ""
    set index [lsearch -exact $arguments -name]
    if {$index >= 0} {
      set name [lindex $arguments [expr {$index + 1}]]
    }
    set ports {}
    foreach object [lindex $arguments end] {
      if {[string match flat_port:* $object]} {
        lappend ports [string range $object 10 end]
      }
    }
    if {$name eq "" && [llength $ports]} {
      set name [lindex $ports 0]
    }
    if {$name ne ""} {
      dict set ::flat_clock_ports $name $ports
    }
  }
  proc ::get_ports {args} {
    return [lmap name [lindex $args end] { string cat flat_port: $name }]
  }
  proc ::all_inputs {args} { return flat_port:* }
  proc ::all_outputs {args} { return flat_port:* }
  proc ::at_mean_arrival {clock} { return {-clock flat_port:clock} }
  proc ::mean_clock_arrival {args} { return 0.0 }
  proc ::source {args} {}
  proc ::get_clocks {args} {
    set found {}
    foreach name [lindex $args end] {
      if {![dict exists $::flat_clock_ports $name]} {
        flat_stop "partition clock $name is not created on a port"
      }
      set ports {}
      flat_scope ""
      foreach port [dict get $::flat_clock_ports $name] {
        lappend ports [flat_block_clock $::flat_instance $port]
      }
      set clocks [flat_top_clocks $ports]
      flat_scope $::flat_instance
      if {[llength $clocks] != 1} {
        flat_stop "partition clock $name in $::flat_instance maps to top clocks '$clocks'"
      }
      lappend found {*}[::flat_real_get_clocks [lindex $clocks 0]]
    }
    return $found
  }
  # sta reads the caller's command text for its messages, so the call must stay a plain list
  foreach command $passed {
    proc ::$command {args} [format {
      if {[string match *flat_port:* $args]} {
        incr ::flat(skipped)
        return
      }
      eval [linsert $args 0 ::flat_real_%s]
    } $command]
  }

  set ::flat_instance $instance
  flat_scope $instance
  set handle [open $flat(block_sdc)]
  set text [read $handle]
  close $handle
  set failed [catch {uplevel #0 $text} message]
  flat_scope ""
  foreach command $replaced {
    rename ::$command {}
    rename ::flat_real_$command ::$command
  }
  if {$failed} {
    flat_stop "partition exceptions in $instance: $message\n$::errorInfo"
  }
}
foreach instance $flat(instances) {
  flat_apply_block_exceptions $instance
}
if {[llength $flat(instances)]} {
  puts "$flat(script): partition exceptions applied in [llength $flat(instances)] instances,\
    $flat(skipped) on partition ports left to the top's constraints"
}
# Shift mode: with scan_en high every scan flop passes SI and does not sample D, and no non-scan
# flop or macro read port reaches a chain. The scan shift check with --poison shows both: with X at
# every scan flop's D, on every non-scan flop's output and on every macro read port, every chain
# still shifts. Paths into scan flops' D pins, non-scan flops and macros are therefore not timed in
# shift mode. A partition alone times them only because the test clock reaches its link and core
# clock pins at once; flat, the link clocks reach a partition about 200 ps before its core_clk.
if {$flat(mode) eq "shift"} {
  set scan_d {}
  set unsampled {}
  foreach cell [get_cells -hierarchical *] {
    set ref [get_property $cell ref_name]
    if {[string match SDF* $ref]} {
      lappend scan_d [get_pins [get_full_name $cell]/D]
    } elseif {[string match DFF* $ref] || [string match fake* $ref]} {
      lappend unsampled $cell
    }
  }
  if {![llength $scan_d]} {
    flat_stop "shift mode, but no scan flop found"
  }
  set_false_path -to $scan_d
  if {[llength $unsampled]} {
    set_false_path -to $unsampled
  }
  puts "$flat(script): shift: [llength $scan_d] scan flop D pins and [llength $unsampled] non-scan flops and\
    macros not timed (scan_shift --poison)"
  # scan_en holds the cfg_clk gate open in shift, but OpenSTA passes no rising edge through an ICG
  # whose SE or ENA is held at 1, which left the AXI4-Lite registers untimed here while sign-off
  # times them (signoff-r7: scan_in[19] into u_axi_regs.configuration[5]/SI). With SE at 0 and
  # ENA from its register the gate passes the clock on the same CLK to GCLK arc.
  set opened 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set enable [get_pins [get_full_name $cell]/SE]
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      set_case_analysis 0 $enable
      incr opened
    }
  }
  puts "$flat(script): shift: $opened clock gates held open by scan_en pass the test clock"
}
if {$flat(clocks) eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  puts "$flat(script): DEVELOPMENT clocks are ideal, for a database without a clock tree"
}

# the derates that the constraints must carry
proc flat_check_derates {} {
  global flat
  set file $flat(out)/$flat(script)/$flat(mode)/$flat(corner)/constraints.sdc
  write_sdc -no_timestamp $file
  set handle [open $file]
  set text [read $handle]
  close $handle
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^set_timing_derate\s+(.*)$} $line -> words]} continue
    set kinds {cell_delay net_delay}
    if {[regexp -- {-cell_delay} $words]} {
      set kinds cell_delay
    } elseif {[regexp -- {-net_delay} $words]} {
      set kinds net_delay
    }
    if {![regexp -- {-(early|late)\s+([\d.]+)} $words -> side value]} continue
    set target all
    if {[regexp {get_lib_cells \{?([^\]\}]+)} $words -> cells]} {
      set target [lindex [split [string trim $cells] /] end]
    } elseif {[regexp {\[get_} $words]} {
      set target other
    }
    foreach kind $kinds {
      dict set found $target,$kind,$side $value
    }
  }
  set wanted {all,cell_delay,early 0.95 all,cell_delay,late 1.05 all,net_delay,early 0.95 all,net_delay,late 1.05}
  foreach macro {fakeram7_256x32 fakeregfile_32x46} {
    if {[llength [get_cells -quiet -hierarchical -filter "ref_name == $macro" *]]} {
      lappend wanted $macro,cell_delay,early 0.90 $macro,cell_delay,late 1.10
    }
  }
  set missing {}
  dict for {key value} $wanted {
    if {![dict exists $found $key] || abs([dict get $found $key] - $value) > 1e-6} {
      lappend missing "$key $value"
    }
  }
  if {[llength $missing]} {
    flat_fail "derates missing or wrong in $flat(sdc): [join $missing {; }]"
  } else {
    puts "$flat(script): derates 5% on cells and nets, 10% on the macros, as set by $flat(sdc)"
  }
}
flat_check_derates

# every net with a load annotated; an output that drives nothing carries no delay
proc flat_check_annotation {} {
  global flat
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set log [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $log -> count] ||
      ![regexp {Found (\d+) partially unannotated drivers} $log -> partial]} {
    flat_stop "unparsed parasitic annotation report"
  }
  set unannotated 0
  set dangling 0
  foreach line [split $log \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net ""
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    }
    set loaded 1
    if {[llength $net]} {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
      set loaded [expr {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loaded} {
      incr unannotated
      if {$unannotated <= 10} {
        puts "$flat(script): unannotated $name"
      }
    } else {
      incr dangling
    }
  }
  if {$dangling} {
    puts "$flat(script): $dangling unannotated drivers have no load"
  }
  flat_result "unannotated nets" [expr {$unannotated + $partial}] [expr {$unannotated + $partial ? "FAIL" : "ok"}]
}
flat_check_annotation

# worst slack of the paths that match the arguments, in ps, by max and min; a side without paths is left out
proc flat_worst_slack {{arguments {}}} {
  sta::redirect_string_begin
  report_checks -path_delay min_max -format end -group_path_count 1 {*}$arguments
  set log [sta::redirect_string_end]
  set worst {}
  set side ""
  foreach line [split $log \n] {
    if {[regexp {^(max|min)_delay/} $line -> side]} continue
    if {[regexp {(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> required arrival slack]} {
      if {$side eq ""} {
        flat_stop "unparsed report_checks output:\n$log"
      }
      if {![dict exists $worst $side] || $slack < [dict get $worst $side]} {
        dict set worst $side $slack
      }
    }
  }
  if {![dict size $worst] && ![string match "*No paths found*" $log]} {
    flat_stop "unparsed report_checks output:\n$log"
  }
  return $worst
}
