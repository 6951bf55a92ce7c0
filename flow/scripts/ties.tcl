# a tie cell for each macro's constant pins
set block [ord::get_db_block]
set handle [open $build/reports/ties.txt w]
set made 0
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set tie_master [[$driver getInst] getMaster]
  if {![string match TIE* [$tie_master getName]]} continue

  # loads on each macro, in the order of the net
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend groups [$inst getName] $iterm
    }
  }
  dict for {macro iterms} $groups {
    set name "tie_[string map {/ _ . _} $macro]_[[$driver getMTerm] getName]"
    set inst [odb::dbInst_create $block $tie_master $name]
    set tie_net [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm [[$driver getMTerm] getName]] connect $tie_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $tie_net
    }
    puts $handle [format "%s %s fanout %d" $name [$tie_master getName] [llength $iterms]]
    incr made
  }
  set fanout [expr {[llength [$net getITerms]] - 1}]
  set tie [$driver getInst]
  puts $handle [format "%s %s keeps fanout %d" [$tie getName] [$tie_master getName] $fanout]
  if {$fanout == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
close $handle
utl::info FLW 130 "ties: $made tie cells made for macro pins, see reports/ties.txt"
