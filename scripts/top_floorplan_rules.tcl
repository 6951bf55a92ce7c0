# The top's floorplan rules (specification, section Top floorplan), shared by the check of a
# placed database (scripts/check_floorplan.tcl) and the check of the plan alone, which CI runs
# (scripts/check_top_plan.tcl). The caller gives:
#   die     {width height} in um
#   macros  a list of {instance master xmin ymin xmax ymax orientation}, in um
#   pins    a list of {port edge position}, the position along the edge in um; or, for a plan,
#           {port edge low high}, the span that the plan allows
# and procs fail and pass, each taking a message.
proc top_floorplan_rules {die macros pins} {
  lassign $die die_width die_height
  # die area goal of release 1.2 (specification, section Top floorplan)
  set area [expr {$die_width * $die_height}]
  if {$area > 45400.0} {
    fail [format "die %.3f x %.3f um is %.1f um2, over the goal of 45,400 um2" $die_width $die_height $area]
  } else {
    pass [format "die %.3f x %.3f um, %.1f um2 within 45,400 um2" $die_width $die_height $area]
  }

  set partitions {}
  set rams {}
  set fifos {request {} result {}}
  foreach macro $macros {
    lassign $macro name master
    if {$master eq "hsm_layer" && [regexp {^u_layer(\d)$} $name -> layer]} {
      dict set partitions $layer $macro
    } elseif {$master eq "fakeram7_256x32" && [regexp {^u_hit_store(\d)\.} $name -> layer]} {
      lappend rams [list $layer {*}$macro]
    } elseif {$master eq "fakeregfile_32x46" && [regexp {^u_(request|result)_queue(\d)\.} $name -> kind layer]} {
      dict set fifos $kind $layer $macro
    }
  }
  if {[dict size $partitions] != 4 || [llength $rams] != 8 ||
      [dict size [dict get $fifos request]] != 4 || [dict size [dict get $fifos result]] != 4} {
    fail "want 4 partitions, 8 hit stores and 4 request and 4 result FIFOs; found [dict size $partitions],\
      [llength $rams], [dict size [dict get $fifos request]] and [dict size [dict get $fifos result]]"
    return
  }

  # the hit-store band, and each hit store over its own partition
  set band_low ""
  set band_high ""
  foreach ram $rams {
    lassign $ram layer name master x0 y0 x1 y1 orient
    lassign [dict get $partitions $layer] -> -> px0 py0 px1 py1
    if {$x0 < $px0 || $x1 > $px1} {
      fail [format "hit store %s at %.3f to %.3f um is not over its partition (%.3f to %.3f um)" $name $x0 $x1 $px0 $px1]
    }
    if {$band_low eq "" || $y0 < $band_low} { set band_low $y0 }
    if {$band_high eq "" || $y1 > $band_high} { set band_high $y1 }
  }
  pass [format "hit-store band %.3f to %.3f um" $band_low $band_high]

  # each edge's FIFOs: a block of two columns by two rows inside the band, layer 0 at the bottom
  # of the outer column, layer 1 inner beside it, layers 2 and 3 above them; pins facing inward
  foreach {kind side orient} {request west MY result east R0} {
    set block [dict get $fifos $kind]
    set broken 0
    foreach layer {0 1 2 3} {
      lassign [dict get $block $layer] name master x0 y0 x1 y1 o
      if {$o ne $orient} {
        fail "$kind FIFO $name is $o, planned $orient (pins facing the band)"
        incr broken
      }
      if {$y0 < $band_low - 0.001 || $y1 > $band_high + 0.001} {
        fail [format "%s FIFO %s spans %.3f to %.3f um, outside the hit-store band" $kind $name $y0 $y1]
        incr broken
      }
    }
    lassign [dict get $block 0] -> -> ax0 ay0 ax1 ay1
    lassign [dict get $block 1] -> -> bx0 by0 bx1 by1
    lassign [dict get $block 2] -> -> cx0 cy0 cx1 cy1
    lassign [dict get $block 3] -> -> dx0 dy0 dx1 dy1
    if {abs($ax0 - $cx0) > 0.001 || abs($bx0 - $dx0) > 0.001 || abs($ay0 - $by0) > 0.001 || abs($cy0 - $dy0) > 0.001 ||
        $cy0 < $ay1} {
      fail "$kind FIFOs are not two columns by two rows with layers 0 and 1 in the bottom row"
      incr broken
    }
    # outer column nearest the edge; the outer pin face looks at the inner column's back
    if {$side eq "west"} {
      set outer_face $ax1
      set inner_back $bx0
      set inner_face $bx1
      set outer_edge $ax0
      set edge_ok [expr {$ax0 < $bx0}]
    } else {
      set outer_face $ax0
      set inner_back $bx1
      set inner_face $bx0
      set outer_edge [expr {$die_width - $ax1}]
      set edge_ok [expr {$ax0 > $bx0}]
    }
    if {!$edge_ok} {
      fail "$kind FIFO of layer 0 is not in the outer column"
      incr broken
    }
    set channel [expr {abs($inner_back - $outer_face)}]
    if {$channel < 6.0} {
      fail [format "%s block: the outer column's channel is %.3f um, planned at least 6.0 um" $kind $channel]
      incr broken
    }
    # finding A1: rows between the inner pin face and the nearest hit store
    set gap ""
    foreach ram $rams {
      lassign $ram layer name master x0 y0 x1 y1
      if {$y1 <= $band_low || $y0 >= $band_high} continue
      set distance [expr {$side eq "west" ? $x0 - $inner_face : $inner_face - $x1}]
      if {$distance > -0.001 && ($gap eq "" || $distance < $gap)} {
        set gap $distance
      }
    }
    if {$gap eq "" || $gap < 13.0} {
      fail [format "%s block: the inner pin face stands %s um from the next hit store, planned at least 13.0 um\
        (finding A1)" $kind [expr {$gap eq "" ? "no" : [format %.3f $gap]}]]
      incr broken
    }
    if {!$broken} {
      pass [format "%s block at the %s edge: 2 x 2, %s, channel %.3f um, %.3f um from the inner pin face to the\
        next hit store" $kind $side $orient $channel $gap]
    }
  }

  # request and result ports at the west and east edges, over the span of their FIFO's row
  set misplaced 0
  foreach pin $pins {
    lassign $pin port edge low high
    if {[regexp {^req_(?:valid|ready)\[(\d)\]$} $port -> layer]} {
      set kind request
      set want left
    } elseif {[regexp {^req_data\[(\d+)\]$} $port -> bit]} {
      set kind request
      set want left
      set layer [expr {$bit / 32}]
    } elseif {[regexp {^run_(?:valid|ready)\[(\d)\]$} $port -> layer]} {
      set kind result
      set want right
    } elseif {[regexp {^run_data\[(\d+)\]$} $port -> bit]} {
      set kind result
      set want right
      set layer [expr {$bit / 46}]
    } else {
      continue
    }
    if {$high eq ""} {
      set high $low
    }
    lassign [dict get $fifos $kind $layer] -> -> x0 y0 x1 y1
    if {$edge ne $want || $low < $y0 - 0.1 || $high > $y1 + 0.1} {
      fail [format "port %s on the %s edge at %.2f to %.2f um, planned on the %s edge within %.2f to %.2f um" \
        $port $edge $low $high $want $y0 $y1]
      incr misplaced
    }
  }
  if {!$misplaced} {
    pass "request and result ports at their edges, over their FIFOs' rows"
  }
}
