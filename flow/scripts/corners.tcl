# the slow and fast corners in one session, for repair; with an extraction given, it is read
# before the constraints, as sign-off reads it, so that the register-mean reference of the port
# budgets is chosen on it, and once more after them, since a set_load in the constraints is timed
# right only once the parasitics are read again
proc load_corners {file corners {spef ""}} {
  global platform mode_sdc libdir synth floorplan
  read_db $file
  define_corners {*}$corners
  foreach corner $corners {
    foreach vt $synth(vt) {
      foreach lib [kit_libraries $vt $corner] {
        read_liberty -corner $corner $lib
      }
    }
    foreach macro $synth(macros) {
      read_liberty -corner $corner $libdir/$macro.lib
    }
    foreach {block views} $floorplan(blocks) {
      read_liberty -corner $corner $views/${block}_$corner.lib
    }
  }
  if {$spef ne ""} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
  read_constraints $mode_sdc
  source $platform/setRC.tcl
  if {$spef ne ""} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  }
}

# The kit ships a second SIMPLE library for FF; the platform's own lists use the first one.
proc kit_libraries {vt corner} {
  global libdir
  set libs {}
  foreach lib [lsort [glob $libdir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    if {![string match *_nldm_250407.* $lib]} {
      lappend libs $lib
    }
  }
  return $libs
}
