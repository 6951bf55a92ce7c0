yosys -import

source $::env(FLOW_SETTINGS)
set out $::env(FLOW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set corner $synth(corner)

proc vt_tag {vt} {
  return [string map {LVT L RVT R SLVT SL} $vt]
}

# libraries
set libs {}
foreach vt $synth(vt) {
  lappend libs {*}[glob $libdir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]
}
set seq_lib [glob $libdir/asap7sc7p5t_SEQ_[lindex $synth(vt) 0]_${corner}_nldm_*.lib]
set macro_libs {}
foreach macro $synth(macros) {
  lappend macro_libs $libdir/$macro.lib
}
foreach lib [concat $libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# design
set slang_args [list -D SYNTHESIS --top $synth(top) --ignore-assertions]
foreach name [concat $synth(blackboxes) $synth(macros)] {
  lappend slang_args --blackboxed-module $name
}
set parameters $synth(parameters)
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  set parameters [concat $parameters $::env(SYNTH_PARAMETERS)]
}
foreach {name value} $parameters {
  lappend slang_args -G $name=$value
}
set sources {}
foreach file $::env(RTL_FILES) {
  if {[file tail $file] eq "clock_gate.sv"} {
    # the wrapper is read as the kit's integrated clock gate
    set file $::env(FLOW_DIR)/cells/clock_gate.v
  }
  lappend sources $file
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $synth(top)

# arrays as one register per element, named by it, before synthesis can merge words into wide
# memory ports (synth(arrays_as_flops); off where the setting is absent)
if {[info exists synth(arrays_as_flops)] && $synth(arrays_as_flops)} {
  yosys proc
  flatten
  opt_clean
  memory_collect
  memory_map
  opt_clean
}

# generic synthesis
synth -flatten -top $synth(top) -noabc -nofsm
opt -purge

# register names
splitnets
yosys rename -wire {t:$_*DFF*}
yosys rename -wire {t:$_*DLATCH*}

# flops
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFLQN* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# logic mapping for delay
set constraints $out.abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[vt_tag [lindex $synth(vt) 0]]"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
abc -D $synth(period) {*}$lib_args {*}$dont_use_args -constr $constraints
splitnets
opt_clean -purge

# hardened blocks are instantiated without parameters, as in the RTL
foreach name $synth(blackboxes) {
  set dump [tee -q -s result.string dump $synth(top)/t:$name]
  foreach {line parameter} [regexp -all -inline -line {^\s+parameter \\(\S+)} $dump] {
    setparam -unset $parameter $synth(top)/t:$name
  }
}

# ties and feedthroughs
set tag [vt_tag [lindex $synth(vt) 0]]
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y

# reports
tee -o $out.check.rpt check -assert
set stat_args {}
foreach lib [concat $libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out.stat.rpt stat {*}$stat_args

# flops that kept no register name, with their source, for the RTL's owners
set handle [open $out.unnamed w]
foreach path [tee -q -s result.string select -list $synth(top)/t:DFF*] {
  set cell [string range $path [string length $synth(top)/] end]
  if {[string match {$*} $cell] || [string match {_*_} $cell]} {
    puts $handle "$cell [rtlil::get_attr -string $synth(top) $cell src]"
  }
}
close $handle

# flops that stay without scan
set handle [open $out.nonscan w]
foreach path [tee -q -s result.string select -list $synth(top)/t:DFF*] {
  set cell [string range $path [string length $synth(top)/] end]
  set source [file tail [lindex [split [rtlil::get_attr -string $synth(top) $cell src] :] 0]]
  if {$source in $synth(nonscan_sources)} {
    puts $handle $cell
  }
}
close $handle

# cell count against the plan
proc count_cells {selection} {
  set text [tee -q -s result.string select -count {*}$selection]
  if {![regexp {(\d+) objects} $text -> count]} {
    error "no count for $selection"
  }
  return $count
}
set top $synth(top)
set cells [count_cells $top/t:*]
set flops [count_cells [list $top/t:DFF* $top/t:SDF*]]
set buffers [count_cells [list $top/t:BUF* $top/t:TIE* $top/t:HB*]]
set slvt [count_cells $top/t:*_SL]
set handle [open $out.count w]
puts $handle [format "cells %d (planned %d, %.0f%%), flops %d, buffers and ties %d, SLVT %.1f%%" $cells \
  $synth(planned_cells) [expr {100.0 * $cells / $synth(planned_cells)}] $flops $buffers [expr {100.0 * $slvt / $cells}]]
close $handle

write_verilog -noexpr -noattr -nohex -nodec $out.v
