set build $::env(BUILD)
read_db $build/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# Edges of the L-shaped core. The notch corner is the one die vertex inside the bounding box, moved in by
# the core margin.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set notch_x [expr {$core_right}]
set notch_y [expr {$core_top}]
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set x [expr {[$point getX] / double($dbu)}]
  set y [expr {[$point getY] / double($dbu)}]
  if {$x > 0 && $y > 0 && $x < [$die xMax] / double($dbu) && $y < [$die yMax] / double($dbu)} {
    set notch_x [expr {$x - ([$die xMax] / double($dbu) - $core_right)}]
    set notch_y [expr {$y - ([$die yMax] / double($dbu) - $core_top)}]
  }
}

# MACROS BY QUERY
# A wrapper's macro is its instance u_mem, whatever separator the flattened name has.
proc macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}?u_mem" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM macro in $wrapper, found [llength $found]"
  }
  return [lindex $found 0]
}

proc size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Orientation R0 leaves the pins on the bottom edge, and MX mirrors them to the top. The corner goes to the
# left onto the site grid, and down onto a row edge unless asked to go up, so that no channel comes out
# narrower than planned. The row edge taken is returned.
proc put {inst x y orientation {rounding floor}} {
  global core_left core_bottom
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {round(($core_left + floor(($x - $core_left) / 0.48 + 1e-6) * 0.48) * $dbu)}]
  set rows [expr {$rounding eq "floor" ? floor(($y - $core_bottom) / 3.78 + 1e-6) : ceil(($y - $core_bottom) / 3.78 - 1e-6)}]
  set y [expr {round(($core_bottom + $rows * 3.78) * $dbu)}]
  # Mirrored, the pin edge is the top one, and the SRAM heights are no multiple of the 0.42 um track
  # pitch. The macro moves up until that edge is on a horizontal track again, or the router finds no
  # on-grid access to its pins (DRT-0418).
  if {$orientation eq "MX"} {
    set height [[$inst getMaster] getHeight]
    set pitch [expr {round(0.42 * $dbu)}]
    set y [expr {$y + (($pitch - ($y + $height) % $pitch) % $pitch)}]
  }
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "macro %-28s %-32s at %9.3f %9.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orientation]
  return [expr {$y / double($dbu)}]
}

set halo 40.0
foreach name {u_sa_hi u_sa_lo u_ctx_hi u_ctx_lo u_fifo0 u_fifo1 u_fifo2 u_fifo3 u_fifo4} {
  set sram($name) [macro $name]
}

# SA STORE
# A mirrored pair on the north edge, 250 um west of the notch, around a 480 um channel that holds the whole
# cipher lane with its key registers at the pin edges. The pair then reaches down to the notch corner, and
# the key expansion's nets and the lane's nets to the hash unit use the corridor to the notch.
set sa_channel 480.0
lassign [size $sram(u_sa_hi)] sa_width sa_height
set sa_x [expr {$notch_x - 250.0 - $sa_width}]
set sa_hi_y [put $sram(u_sa_hi) $sa_x [expr {$core_top - $sa_height}] R0]
set sa_lo_y [put $sram(u_sa_lo) $sa_x [expr {$sa_hi_y - $sa_channel - $sa_height}] MX]

# CONTEXT STORE
# A mirrored pair under the notch, flush with the east edge, around a 120 um channel that opens to the west.
set context_channel 120.0
lassign [size $sram(u_ctx_hi)] context_width context_height
set context_x [expr {$core_right - $context_width}]
set context_hi_y [put $sram(u_ctx_hi) $context_x [expr {$notch_y - $context_height}] R0]
set context_lo_y [put $sram(u_ctx_lo) $context_x [expr {$context_hi_y - $context_channel - $context_height}] MX]

# OUTPUT FIFOS
# Three FIFOs on the south edge face up into the FIFO channel, with the MAC pins of ports 0, 1 and 2 in the
# gaps west of each and those of ports 3 and 4 east of the row. Two more face down across the channel.
set fifo_channel 160.0
set mac_east_room 130.0
lassign [size $sram(u_fifo0)] fifo_width fifo_height
set fifo_gap [expr {($core_right - $core_left - $mac_east_room - 3 * $fifo_width) / 3.0}]
if {$fifo_gap < 2 * $halo} {
  error [format "the south edge leaves %.1f um between FIFOs, less than two halos" $fifo_gap]
}
foreach index {0 1 2} {
  set x [expr {$core_left + ($index + 1) * $fifo_gap + $index * $fifo_width}]
  put $sram(u_fifo$index) $x $core_bottom MX
}
set upper_fifo_y [put $sram(u_fifo4) [expr {$core_right - $fifo_width}] [expr {$core_bottom + $fifo_height + $fifo_channel}] R0 ceil]
put $sram(u_fifo3) [expr {$core_right - 2 * $fifo_width - 2 * $halo}] $upper_fifo_y R0

# The context pair must clear the upper FIFOs with room for the scheduler between their halos.
if {$context_lo_y - ($upper_fifo_y + $fifo_height) < 2 * $halo} {
  error "the context store and the upper FIFOs overlap their halos"
}
if {$sa_lo_y - $halo < $context_hi_y + $context_height + $halo && $sa_x + $sa_width + $halo > $context_x - $halo} {
  error "the SA store and the context store overlap their halos"
}

# HALOS
# Rows under each macro and its halo are removed, so no cell lands there. Rows left narrower than 40 um
# between halos go too, as the grid can't reach both supplies there and they hold too little logic to matter.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 40

# CHANNEL DENSITY
# The context channel is kept under 60% of cells, so that the late change in the suspend decision lands
# without moving cells. A partial blockage caps it below that to leave room for buffers and repair. With a
# cap of 45%, run m4's channel read 44.5% after global placement (26 points of it the context macros'
# pin-edge read registers), 54.0% once the SRAM input buffers stood, 62.1% after the tree stage (clock and
# fanout tree buffers) and 64.1% after global route. From m4's floorplan, a cap of 35% gave 40.5%, 50.3% and
# 59.0% up to the tree stage (trial p6), and 25% gave 36.0%, 48.8% and 57.5% (trial p7) at the same setup
# slack (-0.045 ns at the tree stage, p6 -0.060 ns). The placer keeps the cap loosely, as the fixed
# registers count against it.
set lower [$sram(u_ctx_lo) getBBox]
set upper [$sram(u_ctx_hi) getBBox]
set context_blockage [odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
$context_blockage setMaxDensity 25

write_db $build/macros.odb
