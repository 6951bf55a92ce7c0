source $::env(FLOW_DIR)/scripts/load.tcl
load_checkpoint $build/2_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
if {$pdn(pins) ne ""} {
  define_pdn_grid -name core -voltage_domains CORE -pins $pdn(pins)
} else {
  define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $pdn(straps) {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
foreach {lower upper cut_pitch} $pdn(connects) {
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# Macros and partitions. A grid's connections take the cut pitch of the core grid's connection
# between the same layers, because the default via arrays break the deck's cut spacing there.
proc cut_pitch {lower upper} {
  global pdn
  foreach {core_lower core_upper pitch} $pdn(connects) {
    if {$core_lower eq $lower && $core_upper eq $upper} {
      return $pitch
    }
  }
  return ""
}
# a grid's halo: one value for every side, or four (left, bottom, right, top)
foreach {name cells halo layers} $pdn(macro_grids) {
  if {[llength $halo] == 1} {
    set halo [list $halo $halo $halo $halo]
  }
  define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo $halo
  if {[info exists pdn(macro_straps,$name)]} {
    foreach {layer width spacing pitch offset} $pdn(macro_straps,$name) {
      add_pdn_stripe -grid $name -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
    }
  }
  foreach {lower upper} $layers {
    set pitch [cut_pitch $lower $upper]
    if {$pitch eq ""} {
      add_pdn_connect -grid $name -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid $name -layers [list $lower $upper] -cut_pitch $pitch
    }
  }
}

pdngen
check_supplies
save_checkpoint $build/3_pdn.odb
