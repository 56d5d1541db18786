set build $::env(BUILD)
set revb $::env(REVB)
read_db $build/final.odb
source $::env(FLOW)/liberty.tcl
source $::env(FLOW)/rc.tcl
set ::clock_tree_built 1
source $::env(FLOW)/timing.tcl
source $::env(FLOW)/eco_wires.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set module mstx_sched_suspend
set instance u_sched.u_suspend
set prefix $instance/
set limit 200

# NETLIST TEXT
proc module_text {file start} {
  set f [open $file]
  set text [read $f]
  close $f
  set first [string first $start $text]
  if {$first < 0} { error "eco_revb: no '[string trim $start]' in $file" }
  set last [string first "\n  );" $text $first]
  if {[string match "*module *" $start]} { set last [string first "\nendmodule" $text $first] }
  return [string range $text $first $last]
}

# A Yosys name as the database spells it: escaped names lose the backslash and keep their brackets
# escaped, as link_design writes them.
proc db_name {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    return [string map {\[ \\\[ \] \\\]} [string range $name 1 end]]
  }
  return $name
}

# REVISION B MODULE
set text [module_text $revb/synth.v "\nmodule $module\("]
if {[regexp {\n\s*assign } $text]} { error "eco_revb: $module of revision B has assign statements" }
set ports [dict create]
foreach {match direction msb lsb name} [regexp -all -inline {\n  (input|output) (?:\[(\d+):(\d+)\] )?(\S+);} $text] {
  dict set ports $name [list $direction $msb $lsb]
}
set cells {}
set cell {}
foreach line [split $text "\n"] {
  if {[regexp {^  (\S+) (\S+) +\($} $line -> master name]} {
    if {![string match sg13g2_* $master]} { error "eco_revb: $module of revision B instantiates $master" }
    set cell [list $master $prefix[db_name $name]]
    set connections {}
  } elseif {[llength $cell] > 0 && [regexp {^    \.(\w+)\((.*)\),?$} $line -> pin signal]} {
    set signal [string trim $signal]
    if {[regexp {^[0-9]+'} $signal]} { error "eco_revb: constant $signal on [lindex $cell 1]/$pin" }
    if {([regexp {^(\S+)\[\d+\]$} $signal -> base] && [dict exists $ports $base]) || [dict exists $ports $signal]} {
      lappend connections $pin port $signal
    } else {
      lappend connections $pin wire $prefix[db_name $signal]
    }
  } elseif {[llength $cell] > 0 && $line eq "  );"} {
    lappend cells [list {*}$cell $connections]
    set cell {}
  } elseif {[llength $cell] > 0} {
    error "eco_revb: line not understood in [lindex $cell 1]: $line"
  }
}
puts "eco_revb: revision B's $module has [llength $cells] cells and [dict size $ports] ports"

# BOUNDARY NETS
# Each port bit of the instance takes the net that revision A's netlist connects to it, listed from the
# most significant bit.
set text [module_text $build/synth.v "\n  $module \\$instance  ("]
set boundary [dict create]
foreach line [split $text "\n"] {
  if {![regexp {^\s*\.(\w+)\((.*)\),?$} $line -> port signal]} continue
  if {![dict exists $ports $port]} { error "eco_revb: port $port of revision A is not in revision B" }
  lassign [dict get $ports $port] direction msb lsb
  set signal [string trim $signal]
  if {$msb eq ""} {
    dict set boundary $port [db_name $signal]
    continue
  }
  set bits [lmap element [split [string trim $signal "{} "] ","] { db_name $element }]
  if {[llength $bits] != $msb - $lsb + 1} { error "eco_revb: $port has [llength $bits] bits in revision A" }
  for {set index 0} {$index < [llength $bits]} {incr index} {
    dict set boundary $port\[[expr {$msb - $index}]\] [lindex $bits $index]
  }
}

# REVISION A CELLS
set old {}
foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] == 0} { lappend old $inst }
}
if {[llength $old] == 0} { error "eco_revb: no cell named $prefix* in $build/final.odb" }
set old_names [lsort [lmap inst $old { $inst getName }]]

# Every boundary net that revision B uses must exist, and an output's net must be driven by a cell of the
# instance, so that a net renamed by a later repair is caught here.
set used [dict create]
foreach cell $cells {
  foreach {pin kind signal} [lindex $cell 2] {
    if {$kind eq "port"} { dict set used $signal 1 }
  }
}
set missing {}
dict for {bit name} $boundary {
  if {![dict exists $used $bit]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { lappend missing "$bit ($name)"; continue }
  set port [lindex [split $bit "\["] 0]
  if {[lindex [dict get $ports $port] 0] eq "output"} {
    set drivers [lmap iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      [$iterm getInst] getName
    }]
    if {[llength $drivers] != 1 || [lsearch -exact -sorted $old_names [lindex $drivers 0]] < 0} {
      error "eco_revb: output $bit on $name is driven by '$drivers', not by one cell of $instance"
    }
  }
}
if {[llength $missing] > 0} { error "eco_revb: [llength $missing] boundary nets not found (first: [lrange $missing 0 4])" }

# SNAPSHOT
# Masters, places and pins of every cell and net before the edit, fill left out.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [lsort $pins]
}
proc is_fill {inst} { string match sg13g2_fill_* [[$inst getMaster] getName] }

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15
set fill 0
foreach inst [$block getInsts] {
  if {[is_fill $inst]} { incr fill }
}
remove_fillers
set masters [dict create]
set places [dict create]
set connections [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set connections [$net getName] [net_pins $net] }
}

set before [census]
set wired 0
dict for {name entry} $before {
  if {$entry ne "none"} { incr wired }
}
# A placed database without wires serves as a trial of the netlist edit and placement only.
set routed [expr {$wired > 0}]
if {!$routed && ![info exists ::env(REVB_TRIAL)]} { error "eco_revb: $build/final.odb has no routed net" }
if {$routed} { global_route -start_incremental }

# REMOVAL
# Revision A's cells go, and with them nets left without a pin. A net that keeps only antenna diodes loses
# the diodes too.
set removed $old_names
set freed [dict create]
foreach inst $old {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set freed [$net getName] $net }
  }
  odb::dbInst_destroy $inst
}
set dropped 0
dict for {name net} $freed {
  if {[llength [$net getBTerms]] > 0} continue
  set others [lmap iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
    set iterm
  }]
  if {[llength $others] > 0} continue
  foreach iterm [$net getITerms] {
    lappend removed [[$iterm getInst] getName]
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
  incr dropped
}
puts "eco_revb: [llength $removed] cells of revision A removed, $dropped nets left without pins removed"

# CREATION
# A flop is created as the scan flop that the flow swaps in after synthesis. Its clock, reset and scan
# enable pins stay open until it has a place, so that the roots of those trees do not pull it away.
proc scan_flop {master} {
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} { return "" }
  set scan [[ord::get_db] findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
  if {$scan eq "NULL"} { error "eco_revb: no scan flop for [$master getName]" }
  foreach pin [concat [lmap mterm [$master getMTerms] { $mterm getName }] SCD SCE] {
    if {[$scan findMTerm $pin] eq "NULL"} { error "eco_revb: [$scan getName] has no pin $pin" }
  }
  return $scan
}
set scan_enable [[$block findBTerm scan_en] getNet]
set added {}
set flops {}
set open_pins {}
set created [dict create]
foreach cell $cells {
  lassign $cell master_name name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco_revb: no master $master_name" }
  if {[$block findInst $name] ne "NULL"} { error "eco_revb: $name already exists" }
  set scan [scan_flop $master]
  if {$scan ne ""} {
    set master $scan
    set master_name [$scan getName]
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$scan ne ""} {
    lappend flops $inst
    lappend open_pins [list $inst SCE $scan_enable]
  }
  foreach {pin kind signal} $pins {
    if {$kind eq "port"} {
      set net_name [dict get $boundary $signal]
    } else {
      set net_name $signal
    }
    set net [$block findNet $net_name]
    if {$kind eq "port" && $net eq "NULL"} { error "eco_revb: boundary net $net_name not found" }
    if {$scan ne "" && $pin in {CLK RESET_B SET_B}} {
      if {$kind ne "port"} { error "eco_revb: $pin of $name comes from inside $module" }
      lappend open_pins [list $inst $pin $net]
      continue
    }
    if {$kind eq "wire" && ![dict exists $created $net_name]} {
      if {$net ne "NULL"} { error "eco_revb: net $net_name already exists" }
      set net [odb::dbNet_create $block $net_name]
      dict set created $net_name 1
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_revb: $master_name has no pin $pin" }
    $iterm connect $net
  }
  lappend added $inst
}
foreach port [dict keys $ports] {
  if {[lindex [dict get $ports $port] 0] ne "output"} continue
  dict for {bit name} $boundary {
    if {[lindex [split $bit "\["] 0] ne $port} continue
    set drivers 0
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} { incr drivers }
    }
    if {$drivers != 1} { error "eco_revb: output $bit on $name has $drivers drivers" }
  }
}
puts "eco_revb: [llength $added] cells of revision B created, [llength $flops] of them scan flops"

# PLACEMENT
# Each new cell starts at the mean of the pins it reaches: the kept cells' pins on its boundary nets and
# the new cells on its own nets. The means are taken again until they settle, then the new cells alone
# are legalized.
set new_names [dict create]
foreach inst $added { dict set new_names [$inst getName] 1 }
set anchors [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $anchors [$net getName]]} continue
    set points {}
    foreach other [$net getITerms] {
      if {[dict exists $new_names [[$other getInst] getName]]} continue
      lassign [$other getAvgXY] ok x y
      if {$ok} { lappend points [list $x $y] }
    }
    dict set anchors [$net getName] $points
  }
}
set position [dict create]
for {set round 0} {$round < 50} {incr round} {
  set next [dict create]
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach point [dict get $anchors [$net getName]] {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
        incr count
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq [$inst getName] || ![dict exists $position $other_name]} continue
        lassign [dict get $position $other_name] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count > 0} { dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
  set position $next
}
set box {}
foreach inst $added {
  set name [$inst getName]
  if {![dict exists $position $name]} { error "eco_revb: $name reaches no placed pin" }
  lassign [dict get $position $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set dbu [$block getDbUnitsPerMicron]
set x_min 1e12
set y_min 1e12
set x_max -1e12
set y_max -1e12
foreach inst $added {
  set cell_box [$inst getBBox]
  set x_min [expr {min($x_min, [$cell_box xMin])}]
  set y_min [expr {min($y_min, [$cell_box yMin])}]
  set x_max [expr {max($x_max, [$cell_box xMax])}]
  set y_max [expr {max($y_max, [$cell_box yMax])}]
}
puts [format "eco_revb: new cells within (%.1f %.1f) to (%.1f %.1f) um" [expr {$x_min / double($dbu)}] \
  [expr {$y_min / double($dbu)}] [expr {$x_max / double($dbu)}] [expr {$y_max / double($dbu)}]]

# CLOCK, RESET AND SCAN ENABLE TREES
# An open pin of a new flop joins the buffer tree that revision A grew from the pin's boundary net, at a net
# with fewer than 8 sinks, the Liberty fanout (antenna diodes count). A clock pin takes a leaf, a net that
# drives register clock pins and no further buffer, so that the flop shares the leaf's insertion delay. The
# walk passes buffers only, so the leaf lies on the boundary net's gated branch, which is the free branch
# for the suspend decision. Reset and scan enable pins take any net of their tree. The nearest net whose
# driver lies within 50 um of a new cell is taken, else the nearest one.
proc repeater {inst} { regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName] }

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc tree_nets {root pin} {
  set nets {}
  set seen [dict create]
  set waiting [list $root]
  while {[llength $waiting] > 0} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set onward 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[repeater $inst]} {
        set onward 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend waiting [$output getNet] }
        }
      } elseif {[[$iterm getMTerm] getName] eq $pin && [$inst findITerm Q] ne "NULL"} {
        set registers 1
      }
    }
    if {$pin ne "CLK" || ($registers && !$onward)} { lappend nets $net }
  }
  return $nets
}

proc box_gap {one two} {
  set dx [expr {max(0, [$one xMin] - [$two xMax], [$two xMin] - [$one xMax])}]
  set dy [expr {max(0, [$one yMin] - [$two yMax], [$two yMin] - [$one yMax])}]
  return [expr {hypot($dx, $dy)}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set trees [dict create]
set tree_data [dict create]
set joined {}
foreach entry $open_pins {
  lassign $entry inst pin root
  set tree "[$root getName] $pin"
  if {![dict exists $trees $tree]} {
    set names {}
    foreach net [tree_nets $root $pin] {
      set driver [driver_inst $net]
      if {$driver eq ""} continue
      set near 0
      foreach cell $added {
        if {[box_gap [$driver getBBox] [$cell getBBox]] <= 50 * $dbu} {
          set near 1
          break
        }
      }
      set points {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { lappend points [list $x $y] }
      }
      dict set tree_data [$net getName] [list $net $driver $near [sinks $net] $points]
      lappend names [$net getName]
    }
    dict set trees $tree $names
  }
  lassign [center $inst] x y
  set best ""
  foreach name [dict get $trees $tree] {
    lassign [dict get $tree_data $name] net driver near original points
    if {[sinks $net] >= 8} continue
    set distance 1e12
    foreach point $points {
      set distance [expr {min($distance, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
    }
    if {$best eq "" || $near > [lindex $best 1] || ($near == [lindex $best 1] && $distance < [lindex $best 2])} {
      set best [list $name $near $distance]
    }
  }
  if {$best eq ""} { error "eco_revb: no net of the tree of [$root getName] with room for $pin of [$inst getName]" }
  lassign $best name near distance
  [$inst findITerm $pin] connect [lindex [dict get $tree_data $name] 0]
  lappend joined [list $inst $pin $name $near $distance]
}

set report [open $revb/eco_leaves.rpt w]
puts $report [format "%-50s %-7s %-40s %-32s %6s %6s %9s" flop pin net driver before after distance]
foreach entry $joined {
  lassign $entry inst pin name near distance
  lassign [dict get $tree_data $name] net driver - original
  set line [format "%-50s %-7s %-40s %-32s %6d %6d %6.1f um" [$inst getName] $pin $name [$driver getName] \
    $original [sinks $net] [expr {$distance / $dbu}]]
  if {!$near} { append line "  (driver beyond 50 um of the new cells)" }
  puts $report $line
  puts "eco_revb: $line"
}
close $report
set crowded {}
foreach entry $joined {
  set net [lindex [dict get $tree_data [lindex $entry 2]] 0]
  if {[sinks $net] > 8} { lappend crowded [$net getName] }
}
if {[llength $crowded] > 0} { error "eco_revb: nets with more than 8 sinks: [lsort -unique $crowded]" }
puts "eco_revb: [llength $joined] pins of [llength $flops] flops joined to their trees (list in $revb/eco_leaves.rpt)"

# SCAN CHAINS
# Each chain is traced from its scan input through scan data pins and repeaters, and must hold as many
# flops as revision A's chain report gives. A new flop joins the chain of its clock that holds the nearest
# flop of revision A, beside that flop on the side that adds the least wire. It takes the scan input of the
# flop that follows it, and its output becomes that flop's scan input. The scan flush reads the report of
# revision B that is written here.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_inst $net]
    if {$driver eq ""} { return "" }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} { set next [$driver findITerm A] }
    if {$next eq "NULL" || [$next getNet] eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

proc next_stage {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting] > 0} {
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

proc trace_chain {index limit} {
  set chain {}
  set stages [next_stage [[[ord::get_db_block] findBTerm scan_in_$index] getNet]]
  while {[llength $stages] == 1 && [lindex $stages 0 0] eq "flop"} {
    if {[llength $chain] == $limit} { error "eco_revb: chain $index runs past $limit flops" }
    set flop [lindex $stages 0 1]
    lappend chain $flop
    set stages [next_stage [[$flop findITerm Q] getNet]]
  }
  if {$stages ne [list [list port scan_out_$index]]} { error "eco_revb: chain $index ends at '$stages'" }
  return $chain
}

proc spacing {one two} {
  lassign [center $one] x1 y1
  lassign [center $two] x2 y2
  return [expr {hypot($x1 - $x2, $y1 - $y2)}]
}

set chain_clocks [dict create]
set chains [dict create]
set file [open $build/scan_chains.rpt]
foreach line [split [read $file] "\n"] {
  if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s} $line -> index clock length]} continue
  set chain [trace_chain $index $length]
  if {[llength $chain] != $length} {
    error "eco_revb: chain $index has [llength $chain] flops, $build/scan_chains.rpt gives $length"
  }
  dict set chain_clocks $index $clock
  dict set chains $index $chain
}
close $file
if {[dict size $chains] == 0} { error "eco_revb: no chain in $build/scan_chains.rpt" }
set lengths_before [dict map {index chain} $chains { llength $chain }]

set scan_ends {}
set chained {}
dict for {index chain} $chains {
  foreach flop $chain { lappend chained [list $flop $index] }
}
foreach inst $flops {
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  set nearest ""
  foreach entry $chained {
    lassign $entry flop index
    if {[dict get $chain_clocks $index] ne $clock} continue
    set distance [spacing $inst $flop]
    if {$nearest eq "" || $distance < [lindex $nearest 2]} { set nearest [list $flop $index $distance] }
  }
  if {$nearest eq ""} { error "eco_revb: no chain on $clock for [$inst getName]" }
  lassign $nearest flop index
  set chain [dict get $chains $index]
  set at [lsearch -exact $chain $flop]
  set best ""
  foreach first [list [expr {$at - 1}] $at] {
    if {$first < 0 || $first + 1 >= [llength $chain]} continue
    set previous [lindex $chain $first]
    set following [lindex $chain [expr {$first + 1}]]
    set extra [expr {[spacing $previous $inst] + [spacing $inst $following] - [spacing $previous $following]}]
    if {$best eq "" || $extra < [lindex $best 1]} { set best [list $first $extra] }
  }
  lassign $best first extra
  set previous [lindex $chain $first]
  set following [lindex $chain [expr {$first + 1}]]
  set shift_in [$following findITerm SCD]
  set link [$shift_in getNet]
  $shift_in disconnect
  [$inst findITerm SCD] connect $link
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]_scan_q"]
    [$inst findITerm Q] connect $output
  }
  $shift_in connect $output
  dict set chains $index [linsert $chain [expr {$first + 1}] $inst]
  lappend scan_ends [$inst getName]/SCD [$following getName]/SCD
  puts [format "eco_revb: scan %s in chain %d between %s and %s, %.1f um more wire" [$inst getName] $index \
    [$previous getName] [$following getName] [expr {$extra / $dbu}]]
}

set by_clock [dict create]
set report [open $revb/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %-40s %s" chain clock flops first last]
puts [format "eco_revb: %-6s %-9s %7s %7s" chain clock before after]
dict for {index chain} $chains {
  if {[llength [trace_chain $index [llength $chain]]] != [llength $chain]} {
    error "eco_revb: chain $index does not trace to [llength $chain] flops after stitching"
  }
  set clock [dict get $chain_clocks $index]
  puts $report [format "%-6d %-9s %7d  %-40s %s" $index $clock [llength $chain] [[lindex $chain 0] getName] \
    [[lindex $chain end] getName]]
  puts [format "eco_revb: %-6d %-9s %7d %7d" $index $clock [dict get $lengths_before $index] [llength $chain]]
  dict lappend by_clock $clock [llength $chain]
}
close $report
dict for {clock lengths} $by_clock {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest - $shortest > 0.10 * $longest} {
    error "eco_revb: chains on $clock from $shortest to $longest flops, more than 10% apart"
  }
}

# TIMING OF THE NEW CELLS
# Only the new cells may change, and only in size. While the worst path through them misses setup, each
# new cell that drives a stage of that path takes the next drive strength of its kind, and the new cells
# are legalized again with every other cell locked.
proc through_new {names} {
  # get_cells misses an escaped name such as g_port\[0\] when it comes in a list, so the names go one by one.
  set cells {}
  foreach name $names { lappend cells {*}[get_cells $name] }
  set pins [get_pins -of_objects $cells -filter "direction == output"]
  set paths [find_timing_paths -through $pins -path_delay max]
  if {[llength $paths] == 0} { return {} }
  return [lindex $paths 0]
}
proc larger {master} {
  if {![regexp {^(.*)_(\d+)$} $master -> kind drive]} { return "" }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      if {[regexp "^${kind}_(\\d+)\$" [$candidate getName] -> size] && $size > $drive
          && ($best eq "" || $size < [lindex $best 0])} {
        set best [list $size $candidate]
      }
    }
  }
  return [lindex $best 1]
}
set new_names [lmap inst $added { $inst getName }]
estimate_parasitics -placement
set path [through_new $new_names]
set slack_before [expr {$path eq "" ? "none" : [format %.3f [get_property $path slack]]}]
puts "eco_revb: worst setup slack through the new cells $slack_before ns"
set resized [dict create]
for {set round 1} {$round <= 10 && $path ne "" && [get_property $path slack] < 0} {incr round} {
  set count 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [lsearch -exact $added $inst] < 0} continue
    set master [larger [[$inst getMaster] getName]]
    if {$master eq ""} continue
    $inst swapMaster $master
    dict set resized [$inst getName] [$master getName]
    incr count
  }
  if {$count == 0} break
  foreach inst $locked { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  estimate_parasitics -placement
  set path [through_new $new_names]
}
if {[dict size $resized] > 0} {
  puts "eco_revb: [dict size $resized] new cells resized, worst setup slack through the new cells now [format %.3f [get_property $path slack]] ns"
}

# SCAN HOLD
# A new scan link is a bare wire, and where the flop at its end is clocked later than the one at its start it
# misses hold (m3: -0.129 ns at placement parasitics). Each scan data pin at either end of a new flop that
# is short of the flow's hold margin of 0.05 ns gets a delay cell in front of it, as the flow's hold repair
# gave revision A's links, and the delay cells alone are legalized.
proc hold_slack {name} {
  set paths [find_timing_paths -to [get_pins $name] -path_delay min]
  if {[llength $paths] == 0} { return 1e3 }
  return [get_property [lindex $paths 0] slack]
}
estimate_parasitics -placement
set delays 0
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  foreach name $scan_ends {
    if {[hold_slack $name] < 0.05} { lappend short $name }
  }
  if {[llength $short] == 0} break
  foreach name $short {
    set pin [get_pins $name]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
      -buffer_name ${instance}_scan_hold_$delays -net_name ${instance}_scan_hold_$delays
    lappend added [$block findInst ${instance}_scan_hold_$delays]
    incr delays
  }
  foreach inst $locked { $inst setPlacementStatus LOCKED }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  estimate_parasitics -placement
}
set worst [tcl::mathfunc::min {*}[lmap name $scan_ends { hold_slack $name }]]
puts "eco_revb: $delays delay cells on new scan links, worst hold slack of the links [format %.3f $worst] ns"

# INSTANCE COUNT
# Taken against revision A's database once the new cells are connected, so that an ECO over the limit stops
# before routing, and again at the end, where antenna diodes count too. Fill is left out, because it is
# taken out and put back around the new cells.
proc count_instances {stage} {
  global places removed limit revb
  set added {}
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    if {![dict exists $places $name]} {
      lappend added $name
    } elseif {[dict get $places $name] ne [$inst getLocation]} {
      lappend moved $name
    }
  }
  set report [open $revb/eco_cells.rpt w]
  foreach {kind names} [list added $added removed [lsort $removed] moved $moved] {
    foreach name $names { puts $report "$kind $name" }
  }
  close $report
  set count [expr {[llength $added] + [llength $moved]}]
  puts "eco_revb: [llength $added] instances added, [llength $removed] removed, [llength $moved] moved $stage\
    (list in $revb/eco_cells.rpt)"
  if {$count > $limit} { error "eco_revb: $count instances added or moved $stage, more than $limit" }
}
count_instances "before routing"
write_db $revb/eco_placed.odb

# TOUCHED NETS
# Nets whose pins changed or moved, and nets removed with revision A's cells. A resized cell keeps its place and its pins' names, but not its pins'
# shapes. A touched clock net takes the default rule, as in the closing ECO.
set touched [dict create]
set default_rule 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set iname [$inst getName]
      if {![dict exists $places $iname] || [dict get $places $iname] ne [$inst getLocation]
          || [dict get $masters $iname] ne [[$inst getMaster] getName]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    dict set touched $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr default_rule
    }
  }
}
foreach name [dict keys $connections] {
  if {[$block findNet $name] eq "NULL"} { dict set touched $name 1 }
}
puts "eco_revb: [dict size $touched] nets touched, $default_rule clock nets taken to the default rule"

# HELD WIRES OVER NEW PINS
# As in the closing ECO: a kept wire on Metal1 or Metal2 over a pin of a new, moved or resized cell blocks
# that pin in the scratch router, so such a net is routed again with the touched nets.
if {$routed} {
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]
        || [dict get $masters $name] ne [[$inst getMaster] getName]} { lappend changed_cells $inst }
  }
  set freed 0
  foreach name [nets_over_pins $changed_cells $touched [expr {[$block getDefUnits] * 2 / 5}]] {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
    dict set touched $name 1
    incr freed
  }
  puts "eco_revb: [llength $changed_cells] new, moved or resized cells, $freed kept nets over their pins routed again"
}

# ROUTING THE TOUCHED NETS
# As in the closing ECO: the incremental global route gives the touched nets fresh guides, and every kept
# net loses its guides, because a new session's track assignment works on every net that has guides and
# would lay tracks over the kept wires.
if {$routed} {
  global_route -end_incremental
  # As in the closing ECO: a net whose connections the edit changed and restored loses its wire in the
  # incremental global route, and is routed again.
  set unwired 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name] || [$net getWire] ne "NULL"} continue
    if {[dict exists $before $name] && [dict get $before $name] ne "none"} {
      dict set touched $name 1
      incr unwired
    }
  }
  puts "eco_revb: $unwired nets without their wire after the global route"
  puts "eco_revb: guides taken off [clear_kept_guides] kept nets"
  set now [census]
  set changed [rerouted $before $now $touched]
  if {[llength $changed] > 0} {
    error "eco_revb: [llength $changed] kept nets with a changed wire before the router (first: [lrange $changed 0 4])"
  }
  # The touched nets are routed in a scratch session that holds every kept wire, as in the closing ECO.
  # Nets removed with revision A's cells count as touched, but have nothing to route.
  set routable [dict filter $touched script {name value} { expr {[$block findNet $name] ne "NULL"} }]
  set touched [dict merge $touched [route_held $routable $revb/eco_held 8]]
  file copy -force $revb/eco_held/held_drc.rpt $revb/eco_drc.rpt
  write_db $revb/eco_drt.odb
  check_antennas -report_file $revb/eco_antenna.rpt
  if {[ant::antenna_violation_count] > 0} {
    remove_fillers
    set diodes [instance_names]
    # One iteration, as in the closing ECO: a second one fell back to wires drawn from the global routes.
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    set repaired [dict create]
    foreach name [diode_nets $diodes] { dict set repaired $name 1 }
    puts "eco_revb: [dict size $repaired] nets with new diodes routed again"
    foreach name [dict keys [route_held $repaired $revb/eco_antenna_held 8]] { dict set touched $name 1 }
    file copy -force $revb/eco_antenna_held/held_drc.rpt $revb/eco_drc.rpt
    check_antennas -report_file $revb/eco_antenna.rpt
  }
} else {
  if {$fill > 0} { filler_placement {sg13g2_fill_2 sg13g2_fill_1} }
  puts "eco_revb: start database not routed, routing left out"
}

count_instances "at the end"
if {$routed} {
  set changed [rerouted $before [census] $touched]
  puts "eco_revb: [dict size $touched] nets routed again, [llength $changed] other nets with a changed wire"
  if {[llength $changed] > 0} { error "eco_revb: kept nets with a changed wire (first: [lrange $changed 0 9])" }

  # TIMING AFTER ROUTING
  read_extracted $revb/eco_after
  set path [through_new $new_names]
  if {$path ne ""} { puts "eco_revb: worst setup slack through the new cells [format %.3f [get_property $path slack]] ns after routing" }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

global_connect
write_db $revb/final.odb
