# prints the settings of the named stages, for a stamp
lassign $argv settings stages
source $settings
foreach stage [split $stages ,] {
  foreach name [lsort [array names $stage]] {
    puts "$stage\($name\) [set ${stage}($name)]"
  }
}
