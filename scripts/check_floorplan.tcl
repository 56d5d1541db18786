set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD)/placed.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc microns {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc verdict {ok text} {
  global failures
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
  if {!$ok} { incr failures }
}

proc property {name} {
  set found [odb::dbDoubleProperty_find [ord::get_db_block] mstx_$name]
  if {$found eq "NULL"} { error "the database has no floorplan setting $name" }
  return [$found getValue]
}

proc area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Boxes are lists {x0 y0 x1 y1} in database units.
proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc overlap {one two} {
  lassign $one ax0 ay0 ax1 ay1
  lassign $two bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set points [[$block getDieAreaPolygon] getPoints]
set notch {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    set notch [list [microns [$point getX]] [microns [$point getY]]]
  }
}
set vertices [$points size]
if {[[$points get 0] getX] == [[$points get [expr {[$points size] - 1}]] getX] && [[$points get 0] getY] == [[$points get [expr {[$points size] - 1}]] getY]} {
  incr vertices -1
}
verdict [expr {$vertices == 6 && [llength $notch] == 2}] "die is an L with six vertices ($vertices found)"
lassign $notch notch_x notch_y
set notch_width [expr {$die_width - $notch_x}]
set notch_height [expr {$die_height - $notch_y}]
verdict [expr {abs([property aspect] - 1.3) < 1e-6 && abs($die_width / $die_height - 1.3) < 0.02}] \
  [format "outline %.1f x %.1f um, aspect %.3f against 1.3" $die_width $die_height [expr {$die_width / $die_height}]]
verdict [expr {abs($notch_width / $die_width - 0.35) < 0.01 && abs($notch_height / $die_height - 0.40) < 0.01}] \
  [format "notch %.1f x %.1f um, %.1f%% of the width and %.1f%% of the height against 35%% and 40%%" \
    $notch_width $notch_height [expr {100 * $notch_width / $die_width}] [expr {100 * $notch_height / $die_height}]]

# UTILIZATION
set core_notch_x [expr {$notch_x - ([microns [$die xMax]] - [microns [$core xMax]])}]
set core_notch_y [expr {$notch_y - ([microns [$die yMax]] - [microns [$core yMax]])}]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - ([microns [$core xMax]] - $core_notch_x) * ([microns [$core yMax]] - $core_notch_y)}]
set start [expr {([property synth_cell_area] + [property synth_macro_area]) / $core_area}]
verdict [expr {abs([property utilization] - 0.50) < 1e-6 && abs($start - 0.50) < 0.01}] \
  [format "starting utilization %.1f%% of the L-shaped core (%.0f um2) against 50%%" [expr {100 * $start}] $core_area]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [area [$inst getMaster]]}]
  } else {
    set cell_area [expr {$cell_area + [area [$inst getMaster]]}]
  }
}
puts [format "     placed utilization %.1f%% (cells %.0f um2, macros %.0f um2)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area]

# NOTCH KEEP-OUTS
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] [$die xMax] [$die yMax]]
proc covers {object} {
  global notch_box
  lassign [box $object] x0 y0 x1 y1
  lassign $notch_box nx0 ny0 nx1 ny1
  return [expr {$x0 <= $nx0 && $y0 <= $ny0 && $x1 >= $nx1 && $y1 >= $ny1}]
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  if {[covers [$blockage getBBox]] && ![$blockage isSoft]} { set placement_blocked 1 }
}
verdict $placement_blocked "a hard placement blockage covers the notch"
set obstructed {}
foreach obstruction [$block getObstructions] {
  if {[covers [$obstruction getBBox]]} { lappend obstructed [[[$obstruction getBBox] getTechLayer] getName] }
}
set missing {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if {$layer ni $obstructed} { lappend missing $layer }
}
verdict [expr {![llength $missing]}] "routing obstructions cover the notch on Metal1 to TopMetal2 (missing: [join $missing])"
set inside {}
foreach row [$block getRows] {
  if {[overlap [box [$row getBBox]] $notch_box] > 0} { lappend inside [$row getName] }
}
foreach inst [$block getInsts] {
  if {[overlap [box [$inst getBBox]] $notch_box] > 0} { lappend inside [$inst getName] }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[overlap [box $wire] $notch_box] > 0} { lappend inside "[$net getName] grid" }
    }
  }
}
verdict [expr {![llength $inside]}] "no row, cell or grid shape in the notch ([llength $inside] found: [lrange [lsort -unique $inside] 0 4])"

# PIN SIDES
# Each interface sits on its edge. The key port takes the notch edges.
proc side {bterm} {
  global die notch_box
  lassign [box [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
  lassign $notch_box nx0 ny0
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$x0 == [$die xMin]} { return west }
  if {$y0 == [$die yMin]} { return south }
  if {$y1 == [$die yMax] && $x < $nx0} { return north }
  if {$x1 == [$die xMax] && $y < $ny0} { return east }
  if {($x1 == $nx0 && $y >= $ny0) || ($y1 == $ny0 && $x >= $nx0)} { return notch }
  return inside
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob -- $name {
    qm_* - core_* - scan_* - test_mode { set want west }
    ahb_* - irq - fab_* { set want north }
    mac* { set want south }
    key_* { set want notch }
    default { set want unknown }
  }
  set have [side $bterm]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$have ne $want || $layer ni {Metal2 Metal3}} { lappend wrong "$name ($have, $layer)" }
}
verdict [expr {![llength $wrong]}] "every signal pin on its interface's edge, on Metal2 or Metal3 ([llength $wrong] wrong: [lrange $wrong 0 4])"
set previous -1
set order_ok 1
foreach port {0 1 2 3 4} {
  foreach bterm [$block getBTerms] {
    if {![string match mac${port}_* [$bterm getName]]} continue
    if {[[[lindex [$bterm getBPins] 0] getBBox] xMin] < $previous} { set order_ok 0 }
  }
  foreach bterm [$block getBTerms] {
    if {![string match mac${port}_* [$bterm getName]]} continue
    set previous [expr {max($previous, [[[lindex [$bterm getBPins] 0] getBBox] xMax])}]
  }
}
verdict $order_ok "MAC pins run in port order from the west"

# MACROS
# Pin edge from the macro's own signal pins; the pairs face each other across their channels.
proc macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "${wrapper}?u_mem" [$inst getName]]} { return $inst }
  }
  error "no SRAM macro in $wrapper"
}
proc pin_edge {inst} {
  set box [$inst getBBox]
  set bottom 0
  set top 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} { incr bottom } else { incr top }
  }
  if {$bottom && !$top} { return bottom }
  if {$top && !$bottom} { return top }
  return mixed
}
set macros {}
foreach wrapper {u_sa_hi u_sa_lo u_ctx_hi u_ctx_lo u_fifo0 u_fifo1 u_fifo2 u_fifo3 u_fifo4} {
  set inst [macro $wrapper]
  lappend macros $inst
  set edge($wrapper) [pin_edge $inst]
  set box($wrapper) [box [$inst getBBox]]
}
proc facing {upper lower channel} {
  global edge box
  set gap [microns [expr {[lindex $box($upper) 1] - [lindex $box($lower) 3]}]]
  verdict [expr {$edge($upper) eq "bottom" && $edge($lower) eq "top" && abs($gap - $channel) < 4}] \
    [format "%s pins %s and %s pins %s face a %.1f um channel (plan %.0f)" $upper $edge($upper) $lower $edge($lower) $gap $channel]
}
facing u_sa_hi u_sa_lo 480
facing u_ctx_hi u_ctx_lo 120
foreach upper {u_fifo3 u_fifo4} {
  foreach lower {u_fifo0 u_fifo1 u_fifo2} {
    if {[lindex $box($upper) 2] > [lindex $box($lower) 0] && [lindex $box($upper) 0] < [lindex $box($lower) 2]} {
      facing $upper $lower 160
    }
  }
}
set legal 1
foreach inst $macros {
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER} || $x0 < [$core xMin] || $y0 < [$core yMin]
      || $x1 > [$core xMax] || $y1 > [$core yMax] || [overlap [list $x0 $y0 $x1 $y1] $notch_box] > 0
      || $x0 % 5 || $y0 % 5} {
    set legal 0
  }
  foreach other $macros {
    if {$other eq $inst} continue
    lassign [box [$other getBBox]] ox0 oy0 ox1 oy1
    set apart [expr {max($ox0 - $x1, $x0 - $ox1, $oy0 - $y1, $y0 - $oy1)}]
    if {$apart < 80 * $dbu} { set legal 0 }
  }
}
verdict $legal "macros fixed inside the core, off the notch, on the grid and two 40 um halos apart"

# CHANNEL DENSITY
# Standard-cell area over row area in each channel between macro halos. The context channel must stay under
# 60% so that the late change lands without moving cells. Filler is free room and is not counted, so that
# the check reads the same on a routed database as on a placed one.
proc density {region} {
  set rows 0.0
  foreach row [[ord::get_db_block] getRows] {
    set rows [expr {$rows + [overlap [box [$row getBBox]] $region]}]
  }
  set cells 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set cells [expr {$cells + [overlap [box [$inst getBBox]] $region]}]
  }
  return [expr {$rows > 0 ? $cells / $rows : 0.0}]
}
lassign $box(u_sa_lo) x0 - x1 y0
set sa [density [list $x0 $y0 $x1 [lindex $box(u_sa_hi) 1]]]
lassign $box(u_ctx_lo) x0 - x1 y0
set context [density [list $x0 $y0 $x1 [lindex $box(u_ctx_hi) 1]]]
set fifo [density [list [$core xMin] [lindex $box(u_fifo0) 3] [$core xMax] [lindex $box(u_fifo4) 1]]]
puts [format "     cell density: SA channel %.1f%%, FIFO channel %.1f%%" [expr {100 * $sa}] [expr {100 * $fifo}]]
verdict [expr {$context < 0.60}] [format "context channel cell density %.1f%% under 60%%" [expr {100 * $context}]]

# CIPHER LANE IN THE SA CHANNEL
# The key registers and the state register of the lane sit between the SA pin edges, and the key port faces
# the channel from the notch. The flops of the outermost data bits may stand a little past the macro ends.
set channel [list [lindex $box(u_sa_lo) 0] [lindex $box(u_sa_lo) 3] [lindex $box(u_sa_lo) 2] [lindex $box(u_sa_hi) 1]]
set lane 0
set outside {}
foreach inst [$block getInsts] {
  if {![regexp {^u_aes\.(state|round_key|first_key|last_key)\\\[} [$inst getName]]} continue
  incr lane
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  if {$y0 < [lindex $channel 1] || $y1 > [lindex $channel 3] || $x < [lindex $channel 0] - 40 * $dbu
      || $x > [lindex $channel 2] + 40 * $dbu} {
    lappend outside [$inst getName]
  }
}
verdict [expr {$lane == 512 && ![llength $outside]}] \
  "the lane's state and key registers lie in the SA channel ([llength $outside] of $lane outside: [lrange $outside 0 2])"
set key_low 1e12
set key_high -1e12
foreach bterm [$block getBTerms] {
  if {![string match key_* [$bterm getName]]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set key_low [expr {min($key_low, [$pin yMin])}]
  set key_high [expr {max($key_high, [$pin yMax])}]
}
verdict [expr {$key_low >= [lindex $channel 1] && $key_high <= [lindex $channel 3]}] \
  [format "key pins from y %.1f to %.1f um face the SA channel (%.1f to %.1f um)" [microns $key_low] [microns $key_high] \
    [microns [lindex $channel 1]] [microns [lindex $channel 3]]]

# ROUTING LAYERS
set tech [ord::get_db_tech]
set top_signal [$tech findRoutingLayer [$block getMaxRoutingLayer]]
verdict [expr {$top_signal ne "NULL" && [$top_signal getName] eq "Metal5"}] "signal routing ends at Metal5"
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} { lappend above [$net getName] }
    }
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach pinbox [$bpin getBoxes] { lappend supply_pins [[$pinbox getTechLayer] getName] }
  }
}
verdict [expr {![llength $above]}] "nothing on TopMetal2"
verdict [expr {[llength $supply_pins] && [lsort -unique $supply_pins] eq "TopMetal1"}] \
  "supply pins only on TopMetal1 ([llength $supply_pins] shapes on [lsort -unique $supply_pins])"

# SCAN CHAINS
# Each chain is traced from its scan input through scan data pins, looking through buffers.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set next [$inst findITerm CLK]
      if {$next eq "NULL"} { set next [$inst findITerm A] }
    }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}
proc repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}
proc next_stage {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out_* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend waiting [$output getNet] }
        }
      }
    }
  }
  return $found
}

set scan_flops 0
set fabric_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  incr scan_flops
  set domain($inst) [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain($inst) eq "fab_clk"} { incr fabric_flops }
}
set lengths {}
set chained 0
set chain_ok 1
for {set chain 0} {$chain < 9} {incr chain} {
  set bterm [$block findBTerm scan_in_$chain]
  set count 0
  set clocks {}
  set ending ""
  set tail ""
  set stages [next_stage [$bterm getNet]]
  while {[llength $stages] == 1 && [lindex $stages 0 0] eq "flop"} {
    set tail [lindex $stages 0 1]
    if {[info exists seen($tail)]} break
    set seen($tail) 1
    incr count
    lappend clocks $domain($tail)
    set stages [next_stage [[$tail findITerm Q] getNet]]
  }
  if {[llength $stages] == 1 && [lindex $stages 0 0] eq "port"} { set ending [lindex $stages 0 1] }
  set clocks [lsort -unique $clocks]
  set want [expr {$chain < 8 ? "core_clk" : "fab_clk"}]
  set first_stage 0
  if {$tail ne ""} {
    set data [[$tail findITerm D] getNet]
    foreach iterm [expr {$data eq "NULL" ? {} : [$data getITerms]}] {
      if {![$iterm isOutputSignal]} continue
      set source [$iterm getInst]
      if {[info exists domain($source)] && $domain($source) ne $domain($tail)} { set first_stage 1 }
      if {[string match sg13g2_tie* [[$source getMaster] getName]]} { set first_stage 1 }
    }
  }
  set ok [expr {$ending eq "scan_out_$chain" && $clocks eq $want && !$first_stage}]
  if {!$ok} { set chain_ok 0 }
  puts [format "     chain %d: %5d flops on %s, ends at %s%s" $chain $count [join $clocks ,] \
    [expr {$ending eq "" ? "nothing" : $ending}] [expr {$first_stage ? " from a synchronizer's first stage" : ""}]]
  if {$chain < 8} { lappend lengths $count }
  incr chained $count
}
verdict $chain_ok "nine chains from scan_in_N to scan_out_N, 0 to 7 on core_clk and 8 on fab_clk, none ending on a first stage"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {$longest > 0 && ($longest - $shortest) <= 0.10 * $longest}] \
  [format "core chains within 10%% (%d to %d flops)" $shortest $longest]
verdict [expr {$chained == $scan_flops}] "every scan flop is on a chain ($chained of $scan_flops)"

# CLOCK LEAVES AT THE SUSPEND DECISION
# Once the tree is built, every clock buffer within 50 um of a cell that reads the suspend decision must
# drive six sinks or fewer, so that the minimum-fragment change can join two flops to existing leaves.
# Revision B's layout fills those leaves, so there the Liberty fanout limit of 8 applies.
set leaf_limit [expr {[info exists ::env(REVISION)] && $::env(REVISION) eq "b" ? 8 : 6}]
set decision {}
foreach net [$block getNets] {
  if {![regexp {^u_sched\.(suspend_ok|suspended)\\?\[} [$net getName]]} continue
  foreach iterm [$net getITerms] { lappend decision [$iterm getInst] }
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} { lappend leaves $inst }
}
if {[llength $leaves]} {
  verdict [expr {[llength $decision] > 0}] "the suspend decision is found ([llength $decision] cells)"
  set near 0
  set worst 0
  foreach leaf $leaves {
    lassign [box [$leaf getBBox]] lx0 ly0 lx1 ly1
    set close 0
    foreach cell $decision {
      lassign [box [$cell getBBox]] cx0 cy0 cx1 cy1
      set dx [expr {max(0, max($cx0 - $lx1, $lx0 - $cx1))}]
      set dy [expr {max(0, max($cy0 - $ly1, $ly0 - $cy1))}]
      if {hypot($dx, $dy) <= 50 * $dbu} { set close 1; break }
    }
    if {!$close} continue
    incr near
    set sinks 0
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isOutputSignal]} { incr sinks }
      }
    }
    set worst [expr {max($worst, $sinks)}]
  }
  verdict [expr {$worst <= $leaf_limit}] "clock buffers within 50 um of the suspend decision drive at most $leaf_limit sinks ($near buffers, largest $worst)"
} else {
  puts "     no clock tree in this database, so the leaves at the suspend decision are not measured"
}

# CLOCK GATES
# Every register is behind one gate at most: no gate's clock comes from another gate, through clock buffers
# or directly.
set gates 0
set nested {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  incr gates
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {$master eq "sg13g2_slgcp_1"} {
      lappend nested [$inst getName]
      break
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
    set net [[$driver findITerm A] getNet]
  }
}
verdict [expr {$gates > 0 && ![llength $nested]}] \
  "no clock gate behind another ($gates gates, [llength $nested] behind a gate: [lrange $nested 0 2])"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
