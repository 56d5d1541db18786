set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD)/global_route.odb"}]
set limit [expr {[info exists ::env(TRACK_LIMIT)] ? $::env(TRACK_LIMIT) : 0.90}]
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# GCELL GRID
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "the database has no global routing grid" }
set xs [$grid getGridX]
set ys [$grid getGridY]
lappend xs [[$block getDieArea] xMax]
lappend ys [[$block getDieArea] yMax]

proc find_index {edges value} {
  set low 0
  set high [expr {[llength $edges] - 2}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $edges $middle] <= $value} { set low $middle } else { set high [expr {$middle - 1}] }
  }
  return $low
}

# CHANNELS
# The open rows between the facing SRAM pairs, from macro edge to macro edge.
proc macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}?u_mem" [$inst getName]]} { return [$inst getBBox] }
  }
  error "no SRAM macro in $wrapper"
}
set core [$block getCoreArea]
set channels [dict create \
  SA      [list [[macro u_sa_lo] xMin] [[macro u_sa_lo] yMax] [[macro u_sa_lo] xMax] [[macro u_sa_hi] yMin]] \
  context [list [[macro u_ctx_lo] xMin] [[macro u_ctx_lo] yMax] [[macro u_ctx_lo] xMax] [[macro u_ctx_hi] yMin]] \
  FIFO    [list [$core xMin] [[macro u_fifo0] yMax] [$core xMax] [[macro u_fifo4] yMin]]]

# DEMAND
# Each guide of a net takes one track in every gcell that it covers on its layer.
set layers {Metal2 Metal3 Metal4 Metal5}
array set demand {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} continue
    set box [$guide getBox]
    set column0 [find_index $xs [$box xMin]]
    set column1 [find_index $xs [expr {[$box xMax] - 1}]]
    set row0 [find_index $ys [$box yMin]]
    set row1 [find_index $ys [expr {[$box yMax] - 1}]]
    for {set column $column0} {$column <= $column1} {incr column} {
      for {set row $row0} {$row <= $row1} {incr row} {
        if {[info exists demand($layer,$column,$row)]} {
          incr demand($layer,$column,$row)
        } else {
          set demand($layer,$column,$row) 1
        }
      }
    }
  }
}

# SUPPLY
# Tracks of the layer that cross the gcell, less those under a supply wire of the same layer.
proc tracks {layer low high} {
  set track_grid [[ord::get_db_block] findTrackGrid $layer]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set positions [expr {$horizontal ? [$track_grid getGridY] : [$track_grid getGridX]}]
  set count 0
  foreach position $positions {
    if {$position >= $low && $position < $high} { incr count }
  }
  return $count
}
set supply_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} { lappend supply_wires [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] }
    }
  }
}
proc blocked {layer_name x0 y0 x1 y1 horizontal pitch} {
  global supply_wires
  set lost 0
  foreach wire $supply_wires {
    lassign $wire name wx0 wy0 wx1 wy1
    if {$name ne $layer_name || $wx1 <= $x0 || $wx0 >= $x1 || $wy1 <= $y0 || $wy0 >= $y1} continue
    if {$horizontal} {
      incr lost [expr {int(ceil(double(min($wy1, $y1) - max($wy0, $y0)) / $pitch))}]
    } else {
      incr lost [expr {int(ceil(double(min($wx1, $x1) - max($wx0, $x0)) / $pitch))}]
    }
  }
  return $lost
}

# USAGE ACROSS EACH CUT
# A horizontal layer is judged at every gcell column across the channel's height, a vertical one at every
# gcell row across its width.
dict for {name box} $channels {
  lassign $box cx0 cy0 cx1 cy1
  set columns [list [find_index $xs $cx0] [find_index $xs [expr {$cx1 - 1}]]]
  set rows [list [find_index $ys $cy0] [find_index $ys [expr {$cy1 - 1}]]]
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set pitch [expr {$horizontal ? [$layer getPitchY] : [$layer getPitchX]}]
    set worst 0.0
    set worst_at ""
    if {$horizontal} {
      set capacity [expr {[tracks $layer $cy0 $cy1] - [blocked $layer_name $cx0 $cy0 $cx1 $cy1 1 $pitch]}]
      for {set column [lindex $columns 0]} {$column <= [lindex $columns 1]} {incr column} {
        set used 0
        for {set row [lindex $rows 0]} {$row <= [lindex $rows 1]} {incr row} {
          if {[info exists demand($layer_name,$column,$row)]} { incr used $demand($layer_name,$column,$row) }
        }
        set usage [expr {$capacity > 0 ? double($used) / $capacity : ($used > 0 ? 1e9 : 0.0)}]
        if {$usage > $worst} {
          set worst $usage
          set worst_at [format "x %.0f um, %d of %d tracks" [expr {double([lindex $xs $column]) / $dbu}] $used $capacity]
        }
      }
    } else {
      set capacity [expr {[tracks $layer $cx0 $cx1] - [blocked $layer_name $cx0 $cy0 $cx1 $cy1 0 $pitch]}]
      for {set row [lindex $rows 0]} {$row <= [lindex $rows 1]} {incr row} {
        set used 0
        for {set column [lindex $columns 0]} {$column <= [lindex $columns 1]} {incr column} {
          if {[info exists demand($layer_name,$column,$row)]} { incr used $demand($layer_name,$column,$row) }
        }
        set usage [expr {$capacity > 0 ? double($used) / $capacity : ($used > 0 ? 1e9 : 0.0)}]
        if {$usage > $worst} {
          set worst $usage
          set worst_at [format "y %.0f um, %d of %d tracks" [expr {double([lindex $ys $row]) / $dbu}] $used $capacity]
        }
      }
    }
    set ok [expr {$worst <= $limit}]
    if {!$ok} { incr failures }
    puts [format "%-4s %-7s channel %-6s worst cut %5.1f%% (%s)" [expr {$ok ? "ok" : "FAIL"}] $name $layer_name \
      [expr {100 * $worst}] $worst_at]
  }
}

if {$failures} {
  puts "channel track usage: $failures cuts over [expr {100 * $limit}]%"
  exit 1
}
puts "channel track usage: every channel within [expr {100 * $limit}]% of its tracks"
