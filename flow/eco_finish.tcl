# LAST MISSES
# The last step of the closing repairs, on the last ECO round's database (ECO_IN), with its own files in
# ECO_DIR, writing ECO_OUT. It mends, on extracted wires, what the rounds leave and cannot reach:
#
# - Antenna breaches. The rounds' repair_antennas lets its own legalizer place each diode, and in a full
#   region that can be 40 um or more from the gate, too far to cut the ratio. Each gate pin that
#   check_antennas names gets one sg13g2_antennanp beside its cell, in its own row or up to two rows away,
#   room made by pushing cells.
# - Capacitance misses at slow. The rounds' repair_design estimates wires from placement and so does not see
#   a net that a round's route sent far round. Each such driver takes the next size of its cell
#   (sg13g2_sdfrbpq_2 and buf_2 allow 0.60 pF against 0.30 pF).
# - Hold misses at fast under 0.01 ns. Each such pin with 1 ns of setup room gets an sg13g2_dlygate4sd1_1
#   before it.
#
# The cells' nets, the nets of every pushed cell and the kept nets over their pins are routed again with
# every other wire held (route_held, as in the rounds). Breaches that this routing makes are repaired as in
# the rounds, up to three times, and any left then get diodes beside their gates once more. The nets of the
# whole-die check's markers are routed again in the next pass. A database with nothing to mend is written
# unchanged.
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
set hold_margin 0.01

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [lsort $pins]
}

# Gate pins in breach, as {net instance} pairs, from a check_antennas report: a "Pin:" line opens a pin's
# section, and a VIOLATED line inside it marks that pin. Names stay as the report gives them, with the
# database's escapes. A report with violations but no pin understood stops the stage.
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
  if {[ant::antenna_violation_count] > 0 && [llength $found] == 0} { error "eco: no gate pin understood in $file" }
  return $found
}

# A pin named as a report prints it, without escapes: brackets are escaped for the match.
proc report_pin {name} {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} { error "eco: pin $name of a report not found" }
  return $pin
}

# Drivers over their capacitance limit at slow, from the report's pin lines; each as {instance master cell},
# the instance's name as the database gives it and the cell as the timer's object.
proc capacitance_drivers {file} {
  report_check_types -max_capacitance -violators > $file
  set f [open $file]
  set text [read $f]
  close $f
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [report_pin $name]
      set db_inst [[sta::sta_to_db_pin $pin] getInst]
      set inst [$db_inst getName]
      if {[lsearch -exact -index 0 $found $inst] < 0} {
        lappend found [list $inst [[$db_inst getMaster] getName] [get_cells -of_objects $pin]]
      }
    }
  }
  if {[regexp -all {\(VIOLATED\)} $text] > 0 && [llength $found] == 0} { error "eco: no driver understood in $file" }
  return $found
}

# The next drive strength of a cell, or "" if the library has none.
proc next_size {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} { return "" }
  foreach bigger {2 4 8 16} {
    if {$bigger > $size && [[ord::get_db] findMaster $stem$bigger] ne "NULL"} { return $stem$bigger }
  }
  return ""
}

# Load pins with hold slack at fast under MARGIN, from an endpoint report, as a list of pin names.
proc hold_pins {margin file} {
  report_checks -path_delay min -corner fast -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 4 > $file
  set f [open $file]
  set text [read $f]
  close $f
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack] && $slack < $margin} {
      lappend pins $pin
    }
  }
  return $pins
}

# One pass: diodes beside breached gates, resized drivers and delay cells before hold pins, room made, the
# touched nets and the nets of the whole-die check's markers (MARKED) routed again with every other wire
# held. Returns the number of nets routed.
proc mend_pass {pass breached resizes holds marked} {
  set work $::eco_work
  set block [ord::get_db_block]
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.35
  set_global_routing_layer_adjustment Metal3 0.30
  set_global_routing_layer_adjustment Metal4 0.05
  set_global_routing_layer_adjustment Metal5 0.15
  remove_fillers
  set places {}
  set masters {}
  set connections {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set connections [$net getName] [net_pins $net] }
  }
  set before [census]
  global_route -start_incremental

  set grown {}
  foreach pair $resizes {
    lassign $pair name master cell
    set bigger [next_size $master]
    if {$bigger eq ""} { puts "eco: $name ($master) has no larger size"; continue }
    set inst [$block findInst $name]
    replace_cell $cell $bigger
    $inst setPlacementStatus PLACED
    lappend grown $inst
    puts "eco: $name from $master to $bigger"
  }
  set count 0
  foreach name $holds {
    set pin [report_pin $name]
    if {[get_property $pin slack_max] < 1.0} { puts "eco: $name has under 1 ns of setup room, no delay cell"; continue }
    set cell [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets -of_objects $pin] \
      -load_pins [list $pin] -buffer_name hold_last_${pass}_$count -net_name hold_last_${pass}_$count]]
    place_at_centroid $cell [list [sta::sta_to_db_pin $pin]]
    lappend grown $cell
    incr count
    puts "eco: delay cell [$cell getName] before $name"
  }
  if {[llength $grown] > 0} { make_room $grown 10 }

  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes {}
  foreach pair $breached {
    lassign $pair net_name inst_name
    set net [$block findNet $net_name]
    set gate [$block findInst $inst_name]
    if {$net eq "NULL" || $gate eq "NULL"} { error "eco: net $net_name or cell $inst_name of the report not found" }
    # The global route stage names its own diodes gate_diode_N.
    set name beside_diode_${pass}_[llength $diodes]
    set diode [odb::dbInst_create $block $master $name]
    if {$diode eq "NULL"} { error "eco: cell $name exists already" }
    $diode setOrient [$gate getOrient]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    set box [$gate getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    set room 0
    foreach rows {0 1 -1 2 -2} {
      $diode setLocation [$box xMax] [expr {[$box yMin] + $rows * $height}]
      if {[make_room [list $diode] 10] == 1} { set room 1; break }
    }
    lappend diodes $diode
    puts "eco: diode $name on $net_name beside $inst_name, [expr {$room ? "room made" : "left to the legalizer"}]"
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  if {[llength [misoriented]] > 0} { error "eco: [expr {[llength [misoriented]] / 2}] cells not in their row's orientation after legalization" }
  foreach cell [concat $grown $diodes] {
    set name [$cell getName]
    if {![dict exists $places $name]} continue
    lassign [dict get $places $name] x y
    lassign [$cell getLocation] lx ly
    set moved [expr {(abs($lx - $x) + abs($ly - $y)) / double([$block getDefUnits])}]
    if {$moved > 20} { puts [format "eco: %s moved %.1f um by legalization" $name $moved] }
  }

  # Touched nets: nets whose pins changed, or whose cells moved or were resized, then the kept nets over the
  # pins of those cells. A touched clock net takes the default rule, as in the rounds.
  set touched [dict create]
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]
        || [dict get $masters $name] ne [[$inst getMaster] getName]} { lappend changed_cells $inst }
  }
  set changed_names [dict create]
  foreach inst $changed_cells { dict set changed_names [$inst getName] 1 }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]
                       || [lsearch -exact $marked $name] >= 0}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_names [[$iterm getInst] getName]]} { set changed 1; break }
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
  global_route -end_incremental
  set unwired 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name] || [$net getWire] ne "NULL"} continue
    if {[dict exists $before $name] && [dict get $before $name] ne "none"} {
      if {[llength [$net getGuides]] == 0} { error "eco: net $name lost its wire and has no guides" }
      dict set touched $name 1
      incr unwired
    }
  }
  puts "eco: pass $pass, [llength $changed_cells] new, moved or resized cells, $freed kept nets over their pins, $unwired nets unwired by the global route, [dict size $touched] nets to route again"
  set touched [route_held $touched $work/eco_held_$pass 8]
  set moved [rerouted $before [census] $touched]
  if {[llength $moved] > 0} { error "eco: [llength $moved] kept nets with a changed wire (first: [lrange $moved 0 9])" }
  puts "eco: pass $pass routed [dict size $touched] nets"
  return [dict size $touched]
}

# MEND PASSES
# A net routed again can itself go over a limit or keep a marker that the scratch rounds did not clear, so
# the checks are read again on the extracted result of each pass, up to ECO_FINISH_PASSES passes (4).
set passes [expr {[info exists ::env(ECO_FINISH_PASSES)] ? $::env(ECO_FINISH_PASSES) : 4}]
set marked {}
set markers "not checked"
read_extracted $work/eco_before
for {set pass 1} {1} {incr pass} {
  check_antennas -report_file $work/eco_antenna_$pass.rpt
  set breached [breached_pins $work/eco_antenna_$pass.rpt]
  set resizes [capacitance_drivers $work/eco_capacitance_$pass.rpt]
  set holds [hold_pins $hold_margin $work/eco_hold_$pass.rpt]
  set larger [lmap driver $resizes { expr {[next_size [lindex $driver 1]] ne "" ? $driver : [continue]} }]
  set roomy [lmap name $holds { expr {[get_property [report_pin $name] slack_max] >= 1.0 ? $name : [continue]} }]
  puts "eco: pass $pass: [llength $breached] gate pins in antenna breach, [llength $resizes] drivers over their capacitance limit ([llength $larger] with a larger size), [llength $holds] pins under [expr {$hold_margin * 1000}] ps of hold ([llength $roomy] with 1 ns of setup room), [llength $marked] nets with whole-die markers"
  if {[llength $breached] + [llength $larger] + [llength $roomy] + [llength $marked] == 0} break
  if {$pass > $passes} {
    puts "eco: misses left after $passes passes"
    break
  }
  mend_pass $pass $breached $larger $roomy $marked

  # Breaches that this routing makes are repaired first as in the rounds (repair_antennas, the diodes' nets
  # routed again), since a diode beside the gate pushes cells whose nets are then routed again and can
  # breach in turn.
  for {set repair 1} {$repair <= 3} {incr repair} {
    check_antennas -report_file $work/eco_antenna_repair_${pass}_$repair.rpt
    if {[ant::antenna_violation_count] == 0} break
    remove_fillers
    set cells [instance_names]
    set before [census]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    set repaired [dict create]
    foreach name [diode_nets $cells] { dict set repaired $name 1 }
    puts "eco: pass $pass, antenna repair $repair, [dict size $repaired] nets with new diodes routed again"
    set routed [route_held $repaired $work/eco_antenna_held_${pass}_$repair 8]
    set moved [rerouted $before [census] $routed]
    if {[llength $moved] > 0} { error "eco: [llength $moved] kept nets with a changed wire (first: [lrange $moved 0 9])" }
  }
  check_antennas -report_file $work/eco_antenna_left_$pass.rpt
  if {[ant::antenna_violation_count] > 0} {
    mend_pass ${pass}_beside [breached_pins $work/eco_antenna_left_$pass.rpt] {} {} {}
  }

  drt::check_drc -output_file $work/eco_check_drc_$pass.rpt
  set marked {}
  foreach name [report_nets $work/eco_check_drc_$pass.rpt] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend marked $name }
  }
  set f [open $work/eco_check_drc_$pass.rpt]
  set markers [regexp -all {violation type:} [read $f]]
  close $f
  puts "eco: pass $pass, $markers markers on the whole die, on [llength $marked] signal nets"
  read_extracted $work/eco_after_$pass
  puts "eco: pass $pass, after routing setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
}
puts "eco: setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns, [llength $resizes] drivers over their capacitance limit, [llength [hold_pins 0 $work/eco_hold_left.rpt]] hold misses, [llength $breached] gate pins in antenna breach, whole-die markers $markers"
global_connect
write_db $::env(ECO_OUT)
