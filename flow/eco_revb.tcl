set build $::env(BUILD)
set revb $::env(REVB)
read_db $build/final.odb
source $::env(FLOW)/liberty.tcl
source $::env(PLATFORM)/setRC.tcl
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
set added {}
set created [dict create]
foreach cell $cells {
  lassign $cell master_name name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco_revb: no master $master_name" }
  if {[$block findInst $name] ne "NULL"} { error "eco_revb: $name already exists" }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin kind signal} $pins {
    if {$kind eq "port"} {
      set net_name [dict get $boundary $signal]
    } else {
      set net_name $signal
    }
    set net [$block findNet $net_name]
    if {$kind eq "port" && $net eq "NULL"} { error "eco_revb: boundary net $net_name not found" }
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
puts "eco_revb: [llength $added] cells of revision B created"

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

# TIMING OF THE NEW CELLS
# Only the new cells may change, and only in size. While the worst path through them misses setup, each
# new cell that drives a stage of that path takes the next drive strength of its kind, and the new cells
# are legalized again with every other cell locked.
proc through_new {names} {
  set pins [get_pins -of_objects [get_cells $names] -filter "direction == output"]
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

# TOUCHED NETS
# Nets whose pins changed or moved, and nets removed with revision A's cells. A resized cell keeps its place and its pins' names, but not its pins'
# shapes.
set touched [dict create]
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
  }
}
foreach name [dict keys $connections] {
  if {[$block findNet $name] eq "NULL"} { dict set touched $name 1 }
}
puts "eco_revb: [dict size $touched] nets touched"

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
  route_touched $revb/eco_drc.rpt
  write_db $revb/eco_drt.odb
  check_antennas -report_file $revb/eco_antenna.rpt
  if {[ant::antenna_violation_count] > 0} {
    remove_fillers
    set diodes [instance_names]
    # One iteration, as in the closing ECO: a second one fell back to wires drawn from the global routes.
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    set repaired [diode_nets $diodes]
    foreach name $repaired { dict set touched $name 1 }
    puts "eco_revb: [llength $repaired] nets with new diodes routed again, guides taken off [clear_kept_guides] nets with a wire"
    route_touched $revb/eco_drc.rpt
    check_antennas -report_file $revb/eco_antenna.rpt
  }
} else {
  if {$fill > 0} { filler_placement {sg13g2_fill_2 sg13g2_fill_1} }
  puts "eco_revb: start database not routed, routing left out"
}

# INSTANCE COUNT
# Fill is left out of the counts: it is taken out and put back around the new cells.
set added_names {}
set moved_names {}
foreach inst [$block getInsts] {
  if {[is_fill $inst]} continue
  set name [$inst getName]
  if {![dict exists $places $name]} {
    lappend added_names $name
  } elseif {[dict get $places $name] ne [$inst getLocation]} {
    lappend moved_names $name
  }
}
set removed [lsort $removed]
set report [open $revb/eco_cells.rpt w]
foreach {kind names} [list added $added_names removed $removed moved $moved_names] {
  foreach name $names { puts $report "$kind $name" }
}
close $report
foreach {kind names} [list added $added_names removed $removed moved $moved_names] {
  puts "eco_revb: $kind: $names"
}
puts "eco_revb: [llength $added_names] instances added, [llength $removed] removed, [llength $moved_names] moved (list in $revb/eco_cells.rpt)"
if {[llength $added_names] + [llength $moved_names] > $limit} {
  error "eco_revb: [expr {[llength $added_names] + [llength $moved_names]}] instances added or moved, more than $limit"
}
if {$routed} {
  set changed [rerouted $before [census] $touched]
  puts "eco_revb: [dict size $touched] nets routed again, [llength $changed] other nets with a changed wire"
  if {[llength $changed] > 0} { error "eco_revb: kept nets with a changed wire (first: [lrange $changed 0 9])" }

  # TIMING AFTER ROUTING
  extract_keeping_wires $revb/eco_after.spef
  read_spef -corner slow $revb/eco_after.spef
  read_spef -corner fast $revb/eco_after.spef
  set path [through_new $new_names]
  if {$path ne ""} { puts "eco_revb: worst setup slack through the new cells [format %.3f [get_property $path slack]] ns after routing" }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}

global_connect
write_db $revb/final.odb
