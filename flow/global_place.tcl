set build $::env(BUILD)
read_db $build/pdn.odb
source $::env(FLOW)/liberty.tcl
source $::env(FLOW)/rc.tcl
source $::env(FLOW)/timing.tcl

# PIN-EDGE REGISTERS
# SRAM read data reaches a flop with no logic before it, and the write data leaves a flop. Each such flop is
# set beside its pin in the first rows past the halo, and held there through global placement, so that it
# stays at the pin edge instead of following its fanout across the macro.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {40 * $dbu}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]

proc flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

set held 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set pins_down [expr {[$macro getOrient] eq "R0"}]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
    set pin [$iterm getBBox]
    set stack 0
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || ![flop $inst] || [$inst getPlacementStatus] eq "FIRM"} continue
      set role [[$other getMTerm] getName]
      if {!(([$iterm isOutputSignal] && $role eq "D") || (![$iterm isOutputSignal] && $role eq "Q"))} continue
      set row [expr {$pins_down ? ([$box yMin] - $halo - $core_bottom) / $row_height - 1 - $stack
                                : ([$box yMax] + $halo - $core_bottom + $row_height - 1) / $row_height + $stack}]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
      $inst setLocation $x [expr {$core_bottom + $row * $row_height}]
      $inst setPlacementStatus FIRM
      incr stack
      incr held
    }
  }
}
puts "placement: $held flops held at SRAM pin edges"

# PLACEMENT DENSITY
# The target follows the cells' share of the rows, with room for buffers and repair, so that cells spread
# over the L rather than crowding its corner.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set density [expr {min(0.85, $cell_area / $row_area + 0.12)}]
puts [format "placement: %.0f um2 of cells in %.0f um2 of rows, target density %.2f" $cell_area $row_area $density]

# FANOUT BUFFERING
# Buffers by gain before placement, so that the placer's own fanout repair keeps few buffers. That repair
# turned large nets into chains, each buffer driving seven loads and the next buffer (trials b1 and b4 in
# the buffering record). The option is marked deprecated (RSZ-0149) but runs.
repair_design -pre_placement -buffer_gain 4.0
global_connect

# Timing-driven only: at this size the routability mode kept reverting to its snapshot and doubled the run
# time without lowering the overflow.
global_placement -density $density -timing_driven

# CIPHER LANE BETWEEN THE SA MACROS
# The plan puts the lane's state and key registers in the channel between the SA pin edges, the outermost
# data bits up to 40 um past the macro ends. The timing-driven placer drew some state bits up to 54 um past
# the east end, towards the hash unit. Such a register moves back to the end of the macros, at its own
# height, before scan stitching and legalization; the logic around it stays where the placer put it. Moved
# to 20 um past the end, registers stacked on one spot and the legalizer spread three of them past 40 um
# (run m4).
set sa_lo [[$block findInst u_sa_lo.u_mem] getBBox]
set sa_hi [[$block findInst u_sa_hi.u_mem] getBBox]
set lane_west [$sa_lo xMin]
set lane_east [$sa_lo xMax]
set lane_bottom [expr {[$sa_lo yMax] + $halo}]
set lane_top [expr {[$sa_hi yMin] - $halo}]
set pulled 0
foreach inst [$block getInsts] {
  if {![regexp {^u_aes\.(state|round_key|first_key|last_key)\\\[} [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "FIRM"} continue
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set new_x [expr {min(max($x, $lane_west - $width / 2), $lane_east - $width / 2)}]
  set new_y [expr {min(max($y, $lane_bottom), $lane_top - $height)}]
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
    incr pulled
  }
}
puts "placement: $pulled lane registers moved back between the SA macro ends"

# Buffers that timing-driven placement kept need their supply pins joined.
global_connect

write_db $build/global.odb
