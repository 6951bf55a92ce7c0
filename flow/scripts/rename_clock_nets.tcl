# A Verilog netlist cannot hold an instance and a net of one name. The skew schedule's buffers
# and their output nets were created with equal names, so each such net takes a suffix.
proc rename_clock_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_clk
      incr renamed
    }
  }
  utl::info FLW 41 "$renamed clock nets renamed apart from their buffers"
}
