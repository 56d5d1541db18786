set ::build $::env(BUILD)
set build $::build
read_db $build/route.odb
source $::env(FLOW)/liberty.tcl
source $::env(FLOW)/rc.tcl
set ::clock_tree_built 1
source $::env(FLOW)/timing.tcl
source $::env(FLOW)/eco_wires.tcl

# EXTRACTED TIMING
extract_keeping_wires $build/eco_before.spef
read_spef -corner slow $build/eco_before.spef
read_spef -corner fast $build/eco_before.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
# Electrical misses are counted from the report, since the fanout counter of this OpenSTA crashes.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco_drv_before.rpt
set f [open $build/eco_drv_before.rpt]
set electrical [regexp -all {\(VIOLATED\)} [read $f]]
close $f
puts "eco: setup [format %.3f [expr {$setup_slack * 1e9}]] ns, hold [format %.3f [expr {$hold_slack * 1e9}]] ns, $electrical electrical misses"

# REPAIR ROUND
# Only cells that the repair adds or resizes may move. Nets whose pins changed or moved, and nets with router
# markers, lose their wires and get fresh guides from the incremental global route; every other net keeps
# its wire (ROUTING THE TOUCHED NETS below). Fill comes out around the repairs and goes back after.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [lsort $pins]
}
# HOLD MENDING
# repair_timing -hold leaves removal misses on the reset tree (RSZ-0064): the reset synchronizer's flop is
# clocked early and the tree's buffers are fast. Each load pin still short of the margin gets a delay cell
# between it and its net, at most eight pins a cell (the Liberty fanout limit), and only where the pin's
# setup or recovery slack is larger than four times the shortfall. Rounds repeat while misses fall.
proc hold_misses {margin} {
  set file [file join $::build eco_hold_ends.rpt]
  report_checks -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 4 > $file
  set f [open $file]
  set misses {}
  foreach line [split [read $f] "\n"] {
    if {[regexp {^(\S+/\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack] && $slack < $margin} {
      lappend misses $pin $slack
    }
  }
  close $f
  return $misses
}
proc mend_hold {margin} {
  for {set round 1} {$round <= 4} {incr round} {
    set misses [hold_misses $margin]
    if {[llength $misses] == 0} break
    set groups [dict create]
    set skipped 0
    foreach {name slack} $misses {
      set pin [get_pins $name]
      set max_slack [get_property $pin slack_max]
      if {$max_slack < 4 * ($margin - $slack)} { incr skipped; continue }
      dict lappend groups [get_nets -of_objects $pin] $pin
    }
    set cells 0
    dict for {net pins} $groups {
      for {set i 0} {$i < [llength $pins]} {incr i 8} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net -load_pins [lrange $pins $i [expr {$i + 7}]] \
          -buffer_name hold_mend_${round}_$cells -net_name hold_mend_${round}_$cells
        incr cells
      }
    }
    puts "eco: hold mending round $round, [expr {[llength $misses] / 2}] pins short, $cells delay cells, $skipped pins without setup room"
    if {$cells == 0} break
  }
}

# ROUTER MARKERS
# Nets that the detailed router left with markers are routed again from fresh guides in the repair round.
# A report with markers but no net named in it is not understood, and the stage stops.
proc marker_nets {file} {
  set f [open $file]
  set text [read $f]
  close $f
  set markers [regexp -all {violation type:} $text]
  if {$markers == 0 && [string trim $text] ne ""} { error "eco: no marker understood in $file" }
  set nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] { dict set nets $name 1 }
  if {$markers > 0 && [dict size $nets] == 0} { error "eco: no marker in $file names a net" }
  return [list $markers [dict keys $nets]]
}
# WIRE GUARD
# Stops the stage before the router if a kept net's wire is not the one it had, or a touched net still has a
# wire: in ECO 3 an antenna repair run with some nets unrouted had drawn wires from the global routes on all
# nets.
proc check_wires {before touched} {
  set now [census]
  set changed [rerouted $before $now $touched]
  set drawn {}
  dict for {name entry} $now {
    if {[dict exists $touched $name] && $entry ne "none"} { lappend drawn $name }
  }
  if {[llength $changed] > 0 || [llength $drawn] > 0} {
    error "eco: [llength $changed] kept nets with a changed wire (first: [lrange $changed 0 4]), [llength $drawn] nets to route again with a wire (first: [lrange $drawn 0 4])"
  }
  puts "eco: [expr {[dict size $now] - [dict size $touched]}] nets keep their wires, none of the [dict size $touched] nets to route again has one"
}

lassign [marker_nets $build/route_drc.rpt] markers marked_nets
set marked_nets [lsort $marked_nets]
puts "eco: $markers router markers on [llength $marked_nets] nets"

if {$setup_slack < 0 || $hold_slack < 0 || $electrical > 0 || $markers > 0} {
  set block [ord::get_db_block]
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.35
  set_global_routing_layer_adjustment Metal3 0.30
  set_global_routing_layer_adjustment Metal4 0.05
  set_global_routing_layer_adjustment Metal5 0.15
  remove_fillers
  set masters {}
  set places {}
  set connections {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set connections [$net getName] [net_pins $net] }
  }

  set before [census]
  global_route -start_incremental
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 0.02 -max_utilization 80
  repair_timing -hold -hold_margin 0.02 -max_utilization 80
  mend_hold 0.02
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

  # Nets whose pins changed or moved, and nets with router markers. A resized cell keeps its place and its
  # pins' names, but not its pins' shapes.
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
    if {!$changed && [lsearch -exact -sorted $marked_nets $name] >= 0} { set changed 1 }
    if {$changed} {
      dict set touched $name 1
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      # Most markers left by the router sit on the root nets of gated clocks' trees, where several such nets
      # with the tree builder's wider spacing rules cross the logic. A touched clock net takes the default rule.
      if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr default_rule
      }
    }
  }
  global_route -end_incremental

  # The incremental global route takes the wire off a net whose connections the repairs changed and then
  # restored (m1: the two input nets of a NOR gate whose pins were swapped and swapped back), so the wire
  # guard stopped the stage. Such a net is routed again.
  set unwired 0
  set unguided 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name] || [$net getWire] ne "NULL"} continue
    if {[dict exists $before $name] && [dict get $before $name] ne "none"} {
      dict set touched $name 1
      incr unwired
      if {[llength [$net getGuides]] == 0} { incr unguided }
    }
  }
  if {$unguided > 0} { error "eco: $unguided nets without their wire have no guides" }
  puts "eco: [dict size $touched] nets changed, with markers or without their wire after the global route ($unwired), $default_rule clock nets taken to the default rule"

  # ROUTING THE TOUCHED NETS
  # Routed in this session, the detailed router also rips up and reroutes kept nets next to the touched
  # ones (run m3e: 1,503 kept nets with a changed wire after five passes). The touched nets are routed in a
  # scratch session that holds every kept wire as a fixed shape (HELD ROUTE in eco_wires.tcl), and only
  # their new wires come back. Kept nets that the scratch router's markers name are routed again too.
  check_wires $before $touched
  set touched [route_held $touched $build/eco_held 8]
  file copy -force $build/eco_held/held_drc.rpt $build/eco_drc.rpt
  # Saved before the antenna round, so that a stop in that round keeps the routed database.
  write_db $build/eco_drt.odb
  set moved [rerouted $before [census] $touched]
  puts "eco: after the router [dict size $touched] nets routed again, [llength $moved] other nets with a changed wire (first: [lrange $moved 0 9])"
  check_antennas -report_file $build/eco_antenna.rpt
  if {[ant::antenna_violation_count] > 0} {
    remove_fillers
    set diodes [instance_names]
    # One iteration: with the detailed router's wires as its source, a second iteration fell back to wires
    # drawn from the global routes (ECO 3).
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    set repaired [dict create]
    foreach name [diode_nets $diodes] { dict set repaired $name 1 }
    puts "eco: [dict size $repaired] nets with new diodes routed again"
    foreach name [dict keys [route_held $repaired $build/eco_antenna_held 8]] { dict set touched $name 1 }
    file copy -force $build/eco_antenna_held/held_drc.rpt $build/eco_drc.rpt
    check_antennas -report_file $build/eco_antenna.rpt
  }
  set moved [rerouted $before [census] $touched]
  puts "eco: [dict size $touched] nets routed again, [llength $moved] other nets with a changed wire (first: [lrange $moved 0 9])"
  if {[llength $moved] > 0} { error "eco: [llength $moved] kept nets with a changed wire" }

  # WHOLE-DIE CHECK
  # The scratch router counts no marker between two held wires, so the merged database is checked whole
  # (about seven minutes at four threads on m3).
  drt::check_drc -output_file $build/eco_check_drc.rpt
  lassign [marker_nets $build/eco_check_drc.rpt] markers marked_nets
  puts "eco: $markers markers on the whole die, on [llength $marked_nets] nets"

  # TIMING AFTER ROUTING
  extract_keeping_wires $build/eco_after.spef
  read_spef -corner slow $build/eco_after.spef
  read_spef -corner fast $build/eco_after.spef
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  puts "eco: after routing setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
}

global_connect
write_db $build/final.odb
