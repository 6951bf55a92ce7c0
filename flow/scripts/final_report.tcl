source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/clocks.tcl
set corner $::env(FLOW_CORNER)
set mode [lindex [split [file tail $mode_sdc] .] end-1]
set name final_${mode}_$corner

# The final database is timed as sign-off times it: one corner a session, so that a generated
# clock has this corner's latency, and the extraction read before the constraints, so that the
# port budgets count from sign-off's reference register.
set ::clock_tree_built 1
load_corners $build/8_final.odb $corner $build/8_final.spef
set_propagated_clock [all_clocks]

# Sign-off passes the test clock through the clock gates that scan_en holds open. OpenSTA passes
# no rising edge through an ICG whose SE is held at 1, so their SE is held at 0 here instead.
if {$mode eq "shift"} {
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set enable [get_pins [get_full_name $cell]/SE]
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      set_case_analysis 0 $enable
    }
  }
}

# the summary line below carries the stage figures
suppress_message FLW 4
report_stage_timing $name

set setup [scene_slack $corner max]
set hold [scene_slack $corner min]
if {$setup eq "" || $hold eq ""} {
  utl::error FLW 101 "$name: no setup or no hold path is timed"
}
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
utl::info FLW 100 [format "final %s %s: setup %.3f ps, hold %.3f ps, tns %.3f ps" $mode $corner $setup $hold $tns]
