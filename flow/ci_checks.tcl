set build $::env(BUILD)
set mode $::env(MODE)
read_db $build/global.odb
source $::env(FLOW)/liberty.tcl

set block [ord::get_db_block]
set failures 0
proc verdict {ok text} {
  global failures
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $text]
  if {!$ok} { incr failures }
}

# CONSTRAINTS THAT MATCH NOTHING
# Object queries in the SDC must find something, unless they ask to be quiet.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename $command ci_$command
  proc $command {args} [string map [list @ $command] {
    set found [ci_@ -quiet {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "@ $args" }
    return $found
  }]
}
read_sdc constraints/mstx.$mode.sdc
verdict [expr {![llength $unmatched]}] "$mode: every object query in the SDC matches ([llength $unmatched] empty: [lrange $unmatched 0 4])"

# UNCONSTRAINED ENDPOINTS
# Ideal clocks and placement parasitics, as the design stands after global placement.
source $::env(FLOW)/rc.tcl
estimate_parasitics -placement
set unconstrained {}
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend unconstrained {*}[lrange $finding 1 end]
}
verdict [expr {![llength $unconstrained]}] "$mode: no unconstrained endpoint ([llength $unconstrained] found: [lrange $unconstrained 0 4])"
set unclocked {}
foreach finding [sta::check_timing_cmd 0 0 0 1 0 0 0] {
  lappend unclocked {*}[lrange $finding 1 end]
}
verdict [expr {![llength $unclocked]}] "$mode: every register clock pin has a clock ([llength $unclocked] without: [lrange $unclocked 0 4])"

# MACRO PLACEMENT
# Fixed, on the manufacturing grid, inside the core and clear of the notch, in a legal orientation, and
# apart from each other.
set core [$block getCoreArea]
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set notch {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    set notch [list [$point getX] [$point getY]]
  }
}
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "$name not fixed" }
  if {[$inst getOrient] ni {R0 MX MY R180}} { lappend illegal "$name turned [$inst getOrient]" }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend illegal "$name off the grid" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  if {[llength $notch] && [$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} { lappend illegal "$name in the notch" }
  foreach other $macros {
    if {$other eq $inst} continue
    set two [$other getBBox]
    if {[$box xMin] < [$two xMax] && [$two xMin] < [$box xMax] && [$box yMin] < [$two yMax] && [$two yMin] < [$box yMax]} {
      lappend illegal "$name overlaps [$other getName]"
    }
  }
}
verdict [expr {[llength $macros] == 9 && ![llength $illegal]}] "[llength $macros] macros placed legally ([lrange $illegal 0 4])"

# SUPPLY PINS
# Every supply pin is on VDD or VSS, and every SRAM supply pin meets a via of the grid.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
foreach net {VDD VSS} {
  set vias($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} continue
      set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
      if {[[$via getBottomLayer] getName] eq "Metal4"} {
        lappend vias($net) [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set net [[$iterm getNet] getName]
    set reached 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "Metal4"} continue
      foreach via $vias($net) {
        lassign $via x0 y0 x1 y1
        if {$x0 < [$rect xMax] && [$rect xMin] < $x1 && $y0 < [$rect yMax] && [$rect yMin] < $y1} { set reached 1; break }
      }
      if {$reached} break
    }
    if {!$reached} { lappend loose "[$inst getName]/[[$iterm getMTerm] getName] off the grid" }
  }
}
verdict [expr {![llength $loose]}] "every supply pin connected ([llength $loose] loose: [lrange $loose 0 4])"

if {$failures} {
  puts "ci checks ($mode): $failures failed"
  exit 1
}
puts "ci checks ($mode): passed"
