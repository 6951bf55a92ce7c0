source $::env(FLOW_DIR)/scripts/eco1_common.tcl
source $::env(FLOW_DIR)/scripts/reroute.tcl

# Incremental route of the nets that the earlier steps left without wires; every other wire stays.
# The incremental global route takes as changed only the nets created in its own session, so each
# unrouted net is made again under its name, with its pins moved over. Signal routing stops at M7,
# so M8 and M9 keep their straps and nothing else.
set source $::env(FLOW_ECO1_IN)
set target $::env(FLOW_ECO1_OUT)
read_db $build/$source.odb
set block [ord::get_db_block]
set_routing_layers -signal $place(min_layer)-$place(max_layer) -clock $place(clock_min_layer)-$place(max_layer)
set_global_routing_layer_adjustment $place(min_layer)-$place(max_layer) $place(layer_adjustment)

global_route -start_incremental
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend nets [$net getName]
}
foreach name $nets {
  set old [$block findNet $name]
  set net [odb::dbNet_create $block eco1_route_copy]
  $net setSigType [$old getSigType]
  foreach iterm [$old getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm [$old getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  odb::dbNet_destroy $old
  $net rename $name
}
if {![llength $nets]} {
  utl::info FLW 142 "eco route: no net to route"
  write_db $build/$target.odb
  exit
}
global_route -end_incremental -congestion_report_file $build/reports/eco1_${target}_congestion.rpt
route_again eco1_$target

set handle [open $build/reports/eco1_${target}_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
if {$violations} {
  utl::error FLW 140 "eco route: $violations routing violations ($build/reports/eco1_${target}_drc.rpt)"
}
check_antennas -report_file $build/reports/eco1_${target}_antenna.rpt
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  write_list $build/reports/eco1_${target}.open $open
  write_db $build/${target}_open.odb
  utl::error FLW 141 "eco route: [llength $open] nets still without wires, such as [lindex $open 0]"
}
write_list $build/reports/eco1_${target}.routed $nets
utl::info FLW 142 "eco route: [llength $nets] nets routed again"
write_db $build/$target.odb
