# LOAD GROUPS
# Shared by the tree stage (FANOUT TREES, FAR SINKS, LEAVES AT THE SUSPEND DECISION) and the ECO stage
# (CLOCK PIN SLEW). load_groups halves a list of load pins along the longer side of their box until each
# group holds at most LIMIT pins and, with SPAN given (database units), spans at most SPAN in width plus
# height. place_at_centroid puts an instance at the centre of the given instance terminals.
proc load_groups {pins {limit 8} {span 0}} {
  if {[llength $pins] <= 1} { return [list $pins] }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $limit && ($span == 0 || $width + $height <= $span)} { return [list $pins] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach pin $pins x $xs y $ys { lappend keyed [list [expr {$axis ? $y : $x}] $pin] }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] { lappend sorted [lindex $entry 1] }
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [load_groups [lrange $sorted $half end] $limit $span]]
}
proc place_at_centroid {inst loads} {
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  $inst setPlacementStatus PLACED
}
