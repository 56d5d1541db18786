# WIRE CENSUS
# Points, vias and a checksum of the coordinates of every signal net's wire, by net name. Taken before the
# router and after it, so that the stage can show that only the touched nets were routed again.
proc census {} {
  set result [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set result [$net getName] none
      continue
    }
    set points 0
    set vias 0
    set sum 0
    $decoder begin $wire
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        incr points
        lassign [$decoder getPoint] x y
        set sum [expr {($sum * 31 + $x * 7 + $y) % 1000000007}]
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        incr vias
      }
    }
    dict set result [$net getName] [list $points $vias $sum]
  }
  return $result
}

# Nets of the first census, other than the touched ones, whose wire differs in the second.
proc rerouted {before after touched} {
  set names {}
  dict for {name entry} $before {
    if {[dict exists $touched $name]} continue
    if {![dict exists $after $name] || [dict get $after $name] ne $entry} { lappend names $name }
  }
  return $names
}

# EXTENDED POINTS
# This router reads a wire back wrongly where a path has a point with an end extension (a pin access at an
# SRAM or block pin): it joins the segments on either side into one diagonal and stops with DRT-1010. The
# route stage's own wires have such points on about 2,600 nets, so every net with one is routed again.
proc extended_nets {} {
  set result [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        dict set result [$net getName] 1
        break
      }
    }
  }
  return $result
}

# A net that must be routed again without a change of its pins is made known to the incremental global
# route by taking one pin off and on again, so that it gets guides. The kept nets' guides are cleared
# before the detailed route, and the route stage's guides are gone after an earlier ECO.
proc reconnect {net} {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm eq ""} return
  $iterm disconnect
  $iterm connect $net
}
