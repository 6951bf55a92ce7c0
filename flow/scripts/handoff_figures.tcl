# worst and total slack, and the worst slack at every port, in ps
proc write_figures {file} {
  sta::worst_slack_cmd max
  set handle [open $file w]
  foreach side {max min} {
    puts $handle [format "worst %s %.3f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    puts $handle [format "total %s %.3f" $side [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    puts $handle [format "port %s %s %s" [get_full_name $port] [port_slack $port max] [port_slack $port min]]
  }
  close $handle
}

proc port_slack {port side} {
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return none
  }
  return [format %.3f $slack]
}

proc read_figures {file} {
  set figures {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 3} {
      dict set figures [lrange $line 0 1] [lindex $line 2]
    } elseif {[llength $line] == 4} {
      dict set figures [list port [lindex $line 1]] [lrange $line 2 3]
    }
  }
  close $handle
  return $figures
}
