# master and location of every instance, before a repair session edits the database, and the
# net on each of its signal pins (::snapshot_nets), so that a pin moved to another net without
# any change of master or place, as a pin swap does, is routed again
proc placement_snapshot {} {
  set before {}
  set ::snapshot_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set ::snapshot_nets [$inst getName] $pins
  }
  return $before
}

# The router can stop at its pin access step on a cell that the session did not touch (DRT-1231,
# seen after 88 nets' loads were split in a trial on the partition); the nets of that cell lose
# their wires too, and the router runs again.
proc route_again {tag} {
  global route build
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter $route(end_iteration) \
      -output_drc $build/reports/${tag}_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins] || $attempt > 4} {
      error "detailed_route: $message"
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm eq "NULL"} {
        error "detailed_route: $message, and no pin $pin in the database"
      }
      foreach other [[$iterm getInst] getITerms] {
        set net [$other getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      utl::warn FLW 75 "$tag: $pin had no access point, so its cell's nets are routed again"
    }
  }
}

# Legalise the new and resized cells with the others held, and route again every net whose pins
# were added, resized or moved, and the nets given (those whose loads changed). The session opened
# the incremental global route before its edits. Returns the number of nets routed again.
proc legalise_and_reroute {before tag {nets {}}} {
  global build
  set block [ord::get_db_block]
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  # Where the new cells find no room among the held ones, the others may move as well; every cell
  # that moves has its nets routed again below.
  if {[catch {detailed_placement} message]} {
    utl::warn FLW 74 "$tag: legalising with the old cells held failed ($message), so they are legalised too"
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    set held {}
    detailed_placement
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach net $nets {
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
  # A pin that is now on another net, on a cell that kept its master and place (a pin swap),
  # puts its old and its new net among the touched ones: route-r8's ninth closing pass swapped
  # the pins of 12 cells and routed no net again, which left their wires on the old pins. Where
  # a buffer was added, its own pins already touch both nets, so this adds no net there.
  if {[info exists ::snapshot_nets]} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $::snapshot_nets $name]} continue
      foreach {pin old} [dict get $::snapshot_nets $name] {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getName] eq $old} continue
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
        set old_net [$block findNet $old]
        if {$old_net ne "NULL" && ![$old_net isSpecial]} {
          dict set touched $old $old_net
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 73 "$tag: [dict size $touched] nets routed again"
  global_route -end_incremental

  # a session leaves no routing violation behind it (a trial that split 88 nets' loads inside the
  # partition, at a lowered limit, left 145 shorts and spacing misses on the new nets)
  if {[dict size $touched]} {
    route_again $tag
    set handle [open $build/reports/${tag}_drc.rpt]
    set violations [regexp -all {violation type} [read $handle]]
    close $handle
    if {$violations} {
      utl::error FLW 76 "$tag leaves $violations routing violations ($build/reports/${tag}_drc.rpt)"
    }
  }
  check_antennas -report_file $build/reports/${tag}_antenna.rpt
  check_placement -verbose
  return [dict size $touched]
}
