# DIODES BESIDE THE GATE
# The last step of the closing repairs, on the last ECO round's database (ECO_IN), with its own files in
# ECO_DIR, writing ECO_OUT. The rounds' antenna repair (repair_antennas) lets its own legalizer place each
# diode, and in a full region that can be tens of microns from the gate it protects: in run e18 the net
# hx_iv[92], 215 um from its driver to the scan input of u_aes.round_key[43], broke the Metal3 ratio (275.6
# against 200) in rounds 3 and 4 with eight diodes placed 40 to 55 um north of that pin, joined to the net
# above the layer in breach. Here each gate pin that check_antennas names gets one sg13g2_antennanp beside
# its cell, in the same row, room made by pushing the row's cells (make_room, as in the rounds), and its net
# and the nets of every moved cell are routed again with every other wire held (route_held). A database
# without antenna violations is written unchanged.
set work $::env(ECO_DIR)
set ::eco_work $work
file mkdir $work
read_db $::env(ECO_IN)
set ::flow_corners {slow fast}
source $::env(FLOW)/liberty.tcl
source $::env(FLOW)/rc.tcl
set ::clock_tree_built 1
source $::env(FLOW)/timing.tcl
source $::env(FLOW)/eco_wires.tcl
source $::env(FLOW)/tree_groups.tcl
source $::env(FLOW)/eco_room.tcl

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [lsort $pins]
}

# Gate pins in breach, as {net instance} pairs, from a check_antennas report: a "Pin:" line opens a pin's
# section, and a VIOLATED line inside it marks that pin. Names stay as the report gives them, with the
# database's escapes. A report with violations but no pin understood
# stops the stage.
proc breached_pins {file} {
  set f [open $file]
  set text [read $f]
  close $f
  set found {}
  set net ""
  set inst ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> name]} { set net $name; set inst ""; continue }
    if {[regexp {^\s*Pin:\s+(\S+)/[^/\s]+\s} $line -> name]} { set inst $name; continue }
    if {[string match *VIOLATED* $line] && $inst ne "" && [lsearch -exact $found [list $net $inst]] < 0} {
      lappend found [list $net $inst]
    }
  }
  return $found
}

check_antennas -report_file $work/eco_antenna_before.rpt
set antennas [ant::antenna_violation_count]
puts "eco: $antennas antenna nets before"
if {$antennas > 0} {
  set breached [breached_pins $work/eco_antenna_before.rpt]
  if {[llength $breached] == 0} { error "eco: no gate pin understood in $work/eco_antenna_before.rpt" }
  set block [ord::get_db_block]
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.35
  set_global_routing_layer_adjustment Metal3 0.30
  set_global_routing_layer_adjustment Metal4 0.05
  set_global_routing_layer_adjustment Metal5 0.15
  remove_fillers
  set places {}
  set connections {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set connections [$net getName] [net_pins $net] }
  }
  set before [census]
  global_route -start_incremental
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes {}
  foreach pair $breached {
    lassign $pair net_name inst_name
    set net [$block findNet $net_name]
    set gate [$block findInst $inst_name]
    if {$net eq "NULL" || $gate eq "NULL"} { error "eco: net $net_name or cell $inst_name of the report not found" }
    # The global route stage names its own diodes gate_diode_N.
    set diode [odb::dbInst_create $block $master beside_diode_[llength $diodes]]
    if {$diode eq "NULL"} { error "eco: cell beside_diode_[llength $diodes] exists already" }
    set box [$gate getBBox]
    $diode setOrient [$gate getOrient]
    $diode setLocation [$box xMax] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    lappend diodes $diode
    puts "eco: diode [$diode getName] beside $inst_name on $net_name"
  }
  # Room beside the gate's cell in its own row, else in the rows above and below it, up to two rows away,
  # pushing cells by up to 10 um; a diode with no room there is left to the legalizer.
  set rooms 0
  foreach diode $diodes pair $breached {
    set box [[$block findInst [lindex $pair 1]] getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach rows {0 1 -1 2 -2} {
      $diode setLocation [$box xMax] [expr {[$box yMin] + $rows * $height}]
      if {[make_room [list $diode] 10] == 1} {
        incr rooms
        break
      }
    }
  }
  puts "eco: [llength $diodes] diodes, $rooms with room made beside their gates"
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  if {[llength [misoriented]] > 0} { error "eco: [expr {[llength [misoriented]] / 2}] cells not in their row's orientation after legalization" }
  foreach diode $diodes {
    lassign [$diode getLocation] x y
    set box [[$block findInst [lindex [lindex $breached [lsearch $diodes $diode]] 1]] getBBox]
    puts [format "eco: %s placed %.1f um from its gate's cell" [$diode getName] \
      [expr {(abs($x - [$box xMax]) + abs($y - [$box yMin])) / double([$block getDefUnits])}]]
  }

  # Touched nets: the diodes' nets and the nets of every moved cell, then the kept nets over their pins.
  set touched [dict create]
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} { lappend changed_cells $inst }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[lsearch -exact $changed_cells [$iterm getInst]] >= 0} { set changed 1; break }
      }
    }
    if {$changed} {
      dict set touched $name 1
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
    }
  }
  set freed 0
  foreach name [nets_over_pins $changed_cells $touched [expr {[$block getDefUnits] * 2 / 5}]] {
    set net [$block findNet $name]
    odb::dbWire_destroy [$net getWire]
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
    dict set touched $name 1
    incr freed
  }
  puts "eco: [llength $changed_cells] new or moved cells, $freed kept nets over their pins routed again"
  global_route -end_incremental
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name] || [$net getWire] ne "NULL"} continue
    if {[dict exists $before $name] && [dict get $before $name] ne "none"} {
      if {[llength [$net getGuides]] == 0} { error "eco: net $name lost its wire and has no guides" }
      dict set touched $name 1
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  set touched [route_held $touched $work/eco_held 8]
  file copy -force $work/eco_held/held_drc.rpt $work/eco_drc.rpt
  set moved [rerouted $before [census] $touched]
  if {[llength $moved] > 0} { error "eco: [llength $moved] kept nets with a changed wire (first: [lrange $moved 0 9])" }
  check_antennas -report_file $work/eco_antenna.rpt
  puts "eco: [dict size $touched] nets routed again, [ant::antenna_violation_count] antenna nets left"

  # WHOLE-DIE CHECK AND TIMING AFTER ROUTING, as in the rounds.
  drt::check_drc -output_file $work/eco_check_drc.rpt
  set f [open $work/eco_check_drc.rpt]
  set markers [regexp -all {violation type:} [read $f]]
  close $f
  puts "eco: $markers markers on the whole die"
  read_extracted $work/eco_after
  puts "eco: after routing setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $work/eco_drv_after.rpt
}
global_connect
write_db $::env(ECO_OUT)
