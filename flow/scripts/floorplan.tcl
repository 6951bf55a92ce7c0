source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/scan.tcl

# netlist
read_physical
read_libraries SS
read_verilog $build/1_synth.v
link_design $synth(top)
read_constraints $mode_sdc

# scan flops before sizing the core
scan_swap $build/1_synth.nonscan
scan_stitch $scan(chains) $scan(first_chain) $build/reports/scan_floorplan.txt

# core from cell area
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set row 0.270
set site 0.054
if {[info exists floorplan(die)]} {
  lassign $floorplan(die) die_width die_height
} else {
  # die of the planned aspect, core inside it at the planned utilization
  lassign $floorplan(aspect) wide high
  set ratio [expr {double($wide) / $high}]
  set margin $floorplan(margin)
  set core_area [expr {$cell_area / $floorplan(utilization)}]
  set sum [expr {($ratio + 1) * $margin}]
  set height [expr {($sum + sqrt($sum * $sum - $ratio * (4 * $margin * $margin - $core_area))) / $ratio}]
  set die_height [expr {round(($height - 2 * $margin) / $row) * $row + 2 * $margin}]
  set die_width [expr {round(($ratio * $die_height - 2 * $margin) / $site) * $site + 2 * $margin}]
}
set margin $floorplan(margin)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
utl::info FLW 20 [format "floorplan: cell area %.1f um2, die %.3f x %.3f um" $cell_area $die_width $die_height]

# macros
source $::env(FLOW_DIR)/scripts/macros.tcl

# pins
source $::env(FLOW_DIR)/scripts/pins.tcl

# taps
tapcell -distance $floorplan(tap_distance) \
  -tapcell_master TAPCELL_ASAP7_75t_[vt_tag [lindex $synth(vt) 0]] \
  -endcap_master TAPCELL_ASAP7_75t_[vt_tag [lindex $synth(vt) 0]] \
  -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)

# ties
source $::env(FLOW_DIR)/scripts/ties.tcl

check_constraints
report_stage_timing floorplan
save_checkpoint $build/2_floorplan.odb
