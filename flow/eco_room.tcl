# ROOM FOR RESIZED CELLS
# With every unchanged cell locked, the legalizer moves a cell that has grown to the nearest free sites, which
# in the lane and scheduler rows lie up to 100 um away (run e9: buf_4 to buf_16 on the worst path, 22 to 85 um).
# Before legalization, the cells beside a grown cell are pushed along its row into the nearest gaps instead,
# each by a few sites. Clock tree cells and fixed cells are not pushed, and a push that would reach one, the
# row's end or more than MAX_SHIFT um is dropped and left to the legalizer.
set ::eco_room_debug 0
proc row_segments {} {
  set segments {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend segments [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrigin] [$row getOrient]]
  }
  return $segments
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# One chain of cells pushed away from a grown cell: LIMIT is the free edge, STEP +1 to the right, -1 to the left.
proc push_chain {cells edge limit step max_shift} {
  set moves {}
  foreach cell $cells {
    lassign $cell x1 x2 inst movable
    if {$step > 0} {
      if {$x1 >= $edge} break
      set shift [expr {$edge - $x1}]
    } else {
      if {$x2 <= $edge} break
      set shift [expr {$x2 - $edge}]
    }
    if {!$movable || $shift > $max_shift} {
      if {$::eco_room_debug} { puts "push stop: [expr {$inst eq "" ? "obstacle" : [$inst getName]}] movable $movable shift $shift" }
      return {}
    }
    if {$step > 0} {
      set edge [expr {$x2 + $shift}]
      if {$edge > $limit} { if {$::eco_room_debug} { puts "push stop: row end" }; return {} }
      lappend moves $inst [expr {$x1 + $shift}]
    } else {
      set edge [expr {$x1 - $shift}]
      if {$edge < $limit} { if {$::eco_room_debug} { puts "push stop: row end" }; return {} }
      lappend moves $inst [expr {$x1 - $shift}]
    }
  }
  return [list ok $moves]
}

proc make_room {grown max_shift_um} {
  set block [ord::get_db_block]
  set max_shift [expr {round($max_shift_um * [$block getDefUnits])}]
  set segments [row_segments]
  set rows [dict create]
  # Macros and hard blockages stand in every row they cross.
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {[string match CORE* [[$inst getMaster] getType]]} {
      dict lappend rows [$box yMin] $inst
    } else {
      lappend obstacles $box
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    lappend obstacles [$blockage getBBox]
  }
  foreach box $obstacles {
    foreach segment $segments {
      lassign $segment y
      if {$y >= [$box yMin] && $y < [$box yMax]} { dict lappend rows $y [list obstacle [$box xMin] [$box xMax]] }
    }
  }

  set pushed [dict create]
  set placed 0
  set dropped 0
  foreach inst $grown {
    if {[$inst getPlacementStatus] ne "PLACED" || ![string match CORE* [[$inst getMaster] getType]]} continue
    # A new cell starts on the nearest row and site, in the row's orientation, or its rail pins miss the
    # row's rails (sign-off s8: a clock delay cell of e11 placed flipped).
    set box [$inst getBBox]
    set segment ""
    set nearest -1
    foreach candidate $segments {
      lassign $candidate sy sx1 sx2
      if {[$box xMin] < $sx1 || [$box xMax] > $sx2} continue
      set distance [expr {abs($sy - [$box yMin])}]
      if {$nearest < 0 || $distance < $nearest} { set segment $candidate; set nearest $distance }
    }
    if {$segment eq ""} { incr dropped; continue }
    lassign $segment sy sx1 sx2 site origin orient
    set snapped [expr {[lindex $origin 0] + round(([$box xMin] - [lindex $origin 0]) / double($site)) * $site}]
    if {$nearest != 0 || $snapped != [$box xMin] || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation $snapped $sy
      set box [$inst getBBox]
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $snapped - [$box xMin]}] [expr {$y + $sy - [$box yMin]}]
      set box [$inst getBBox]
    }
    set y [$box yMin]
    set cx1 [$box xMin]
    set cx2 [$box xMax]
    if {$cx1 < $sx1 || $cx2 > $sx2} { incr dropped; continue }

    set left {}
    set right {}
    if {![dict exists $rows $y]} { incr dropped; continue }
    foreach other [dict get $rows $y] {
      if {[llength $other] == 3} {
        lassign $other kind x1 x2
        set entry [list $x1 $x2 "" 0]
      } else {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox yMin] != $y} continue
        set x1 [$obox xMin]
        set x2 [$obox xMax]
        set movable [expr {[$other getPlacementStatus] in {PLACED LOCKED} && ![drives_clock $other]}]
        set entry [list $x1 $x2 $other $movable]
      }
      if {$x2 <= $sx1 || $x1 >= $sx2} continue
      if {$x1 >= $cx1} { lappend right $entry } else { lappend left $entry }
    }
    # The grown cell itself may also shift by a few sites, nearest first, where a clock tree cell stands
    # close on one side.
    set moves ""
    set steps [expr {$max_shift / $site}]
    for {set k 0} {$k <= $steps && $moves eq ""} {incr k} {
      foreach offset [lsort -unique [list $k [expr {-$k}]]] {
        set nx1 [expr {$cx1 + $offset * $site}]
        set nx2 [expr {$cx2 + $offset * $site}]
        if {$nx1 < $sx1 || $nx2 > $sx2} continue
        set right_cells [lsort -integer -index 0 [lmap entry [concat $left $right] {
          if {[lindex $entry 0] < $nx1} continue
          set entry
        }]]
        set left_cells [lsort -integer -decreasing -index 1 [lmap entry [concat $left $right] {
          if {[lindex $entry 0] >= $nx1} continue
          set entry
        }]]
        set to_right [push_chain $right_cells $nx2 $sx2 1 $max_shift]
        set to_left [push_chain $left_cells $nx1 $sx1 -1 $max_shift]
        if {$to_right ne "" && $to_left ne ""} {
          set moves [concat [lindex $to_right 1] [lindex $to_left 1]]
          if {$offset != 0} { lappend moves $inst $nx1 }
          break
        }
      }
    }
    if {$moves eq ""} { incr dropped; continue }
    foreach {other x} $moves {
      lassign [$other getLocation] ox oy
      set status [$other getPlacementStatus]
      $other setPlacementStatus PLACED
      $other setLocation [expr {$x + $ox - [[$other getBBox] xMin]}] $oy
      $other setPlacementStatus $status
      dict set pushed [$other getName] 1
    }
    $inst setPlacementStatus LOCKED
    dict lappend rows $y $inst
    incr placed
  }
  puts "eco: room made in place for $placed grown cells by pushing [dict size $pushed] cells along their rows, $dropped left to the legalizer"
  return $placed
}

# ROW ORIENTATION
# Cells whose orientation is not their row's, their bounding box kept.
proc misoriented {} {
  set orients [dict create]
  foreach segment [row_segments] {
    lassign $segment y x1 x2 site origin orient
    dict set orients $y $orient
  }
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || [$inst getPlacementStatus] ni {PLACED LOCKED}} continue
    set y [[$inst getBBox] yMin]
    if {[dict exists $orients $y] && [$inst getOrient] ne [dict get $orients $y]} { lappend found $inst [dict get $orients $y] }
  }
  return $found
}

proc reorient {found} {
  foreach {inst orient} $found {
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    set x1 [$box xMin]
    set y1 [$box yMin]
    $inst setOrient $orient
    # The box follows the new orientation only once the cell is placed again.
    lassign [$inst getLocation] x y
    $inst setLocation $x $y
    set turned [$inst getBBox]
    $inst setLocation [expr {$x + $x1 - [$turned xMin]}] [expr {$y + $y1 - [$turned yMin]}]
    $inst setPlacementStatus $status
    puts "eco: [$inst getName] turned to its row's orientation $orient"
  }
}
