set odb $::env(ODB)
set netlist $::env(NETLIST)
if {![file exists $odb]} {
  puts "export_netlist: FAIL missing database $odb"
  exit 1
}
set_thread_count 2
read_db $odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
puts "export_netlist: wrote $netlist"

# placement estimates stand in for extracted parasitics during development only
if {[info exists ::env(ESTIMATED_SPEF)] && $::env(ESTIMATED_SPEF) ne ""} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*]] {
    read_liberty $lib
  }
  foreach lib [glob -nocomplain $platform/lib/NLDM/{fakeram7_256x32,fakeregfile_32x46}.lib] {
    read_liberty $lib
  }
  if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
      read_liberty $lib
    }
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(ESTIMATED_SPEF)
  puts "export_netlist: wrote estimated parasitics $::env(ESTIMATED_SPEF)"
}
