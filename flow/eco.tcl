# ROUNDS
# A round reads a routed database (ECO_IN) and the marker report of the router or of the last round
# (ECO_MARKERS), keeps its own files in ECO_DIR and writes ECO_OUT. The Makefile runs five rounds, the
# last three with ECO_SETUP_MOVES limiting setup repair to resizing.
set work $::env(ECO_DIR)
set ::eco_work $work
file mkdir $work
read_db $::env(ECO_IN)
set ::flow_corners {slow typ fast}
source $::env(FLOW)/liberty.tcl
source $::env(FLOW)/rc.tcl
set ::clock_tree_built 1
source $::env(FLOW)/timing.tcl
source $::env(FLOW)/eco_wires.tcl
source $::env(FLOW)/tree_groups.tcl
source $::env(FLOW)/eco_room.tcl
# The ECO repairs to the Liberty limits that sign-off checks. The flow's own slew limit of 0.8 ns (timing.tcl)
# guides placement and the tree stage; on run m4's route database it named 464 of the 479 electrical misses,
# and repairing those touched 137 nets that then had to be routed again (run e5).
set_max_transition 100 [current_design]
# Setup repair moves
set ::eco_setup_moves {}
if {[info exists ::env(ECO_SETUP_MOVES)]} { set ::eco_setup_moves $::env(ECO_SETUP_MOVES) }
# The last rounds' routing moves endpoints by up to 0.06 ns either way (e11 to e12), so the last round
# repairs to a wider margin.
set ::eco_setup_margin 0.05
if {[info exists ::env(ECO_SETUP_MARGIN)]} { set ::eco_setup_margin $::env(ECO_SETUP_MARGIN) }
set ::eco_hold_margin 0.03
if {[info exists ::env(ECO_HOLD_MARGIN)]} { set ::eco_hold_margin $::env(ECO_HOLD_MARGIN) }
# Output slew at slow above which the driver of a long net may be resized (LONG NETS below).
set ::eco_keep_slew 0.8
if {[info exists ::env(ECO_KEEP_SLEW)]} { set ::eco_keep_slew $::env(ECO_KEEP_SLEW) }

# EXTRACTED TIMING
# Extracted once with the technology LEF's cut resistances and scaled to each corner (rc.tcl). On run m4's
# route database before its antenna round this read setup -0.24 ns at slow and hold -0.01 ns at typical and
# -0.05 ns at fast, where sign-off s6 read -0.239, -0.012 and -0.074 ns; the stage's extraction before read
# +0.094 ns of setup, with the nominal values at both corners and 2 ohms a via. The hold margin below
# covers the 24 ps that the fast corner still reads optimistic.
read_extracted $work/eco_before
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
# Electrical misses are counted from the report, since the fanout counter of this OpenSTA crashes.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $work/eco_drv_before.rpt
set f [open $work/eco_drv_before.rpt]
set electrical [regexp -all {\(VIOLATED\)} [read $f]]
close $f
puts "eco: setup [format %.3f [expr {$setup_slack * 1e9}]] ns, hold [format %.3f [expr {$hold_slack * 1e9}]] ns, $electrical electrical misses"

# USEFUL SKEW
# A register that misses setup at its data pin while its own outputs have ample slack gets a delay cell on
# its clock pin (run e10: u_aes.op_hold, clocked 0.25 ns before the scheduler registers that feed it, with
# 1.95 ns left on its outputs). The cell is kept only where the outputs keep 0.3 ns of setup and the data
# and scan pins 0.05 ns of hold at every corner.
proc skew_late_captures {} {
  set file [file join $::eco_work eco_setup_ends.rpt]
  report_checks -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end \
    -digits 4 > $file
  set f [open $file]
  set flops {}
  foreach line [split [read $f] "\n"] {
    if {[regexp {^(\S+)/D\s+\(sg13g2_sdf} $line -> name]} { lappend flops $name }
  }
  close $f
  set added 0
  foreach name [lsort -unique $flops] {
    set clock [get_pins $name/CLK]
    set net [get_nets -of_objects $clock]
    set delay [insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net $net -load_pins [list $clock] \
      -buffer_name skew_$added -net_name skew_$added]
    set inst [sta::sta_to_db_inst $delay]
    [[$inst findITerm X] getNet] setSigType CLOCK
    place_at_centroid $inst [list [sta::sta_to_db_pin $clock]]
    set out [get_property [get_pins $name/Q] slack_max]
    set hold [expr {min([get_property [get_pins $name/D] slack_min], [get_property [get_pins $name/SCD] slack_min])}]
    set setup [get_property [get_pins $name/D] slack_max]
    if {$out < 0.3 || $hold < 0.05} {
      puts [format "eco: no delay on the clock of %s (outputs %.3f ns, hold %.3f ns)" $name $out $hold]
      set iterm [sta::sta_to_db_pin $clock]
      set source [[[$inst findITerm A] getNet] getName]
      set skew [[$inst findITerm X] getNet]
      $iterm disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $skew
      $iterm connect [[ord::get_db_block] findNet $source]
      continue
    }
    puts [format "eco: delay cell on the clock of %s: setup %.3f ns at its data pin, %.3f ns on its outputs, hold %.3f ns" \
      $name $setup $out $hold]
    incr added
  }
  puts "eco: $added registers clocked later"
}

# LONG NETS
# A resized cell's pins change shape, so its nets are routed again, and a long net's new route need not
# match its extracted one: in e10 the 960 um net from place35175 (resized to buf_16) to _84110_ came back
# 0.18 ns slower. Cells with a pin on a net whose pins span more than SPAN um are not resized, except the
# driver of a long net whose output slew at slow is over SLEW ns: on run m8's route database the two worst
# paths ran through sg13g2_buf_1 cells driving 0.29 and 0.34 pF at 1.83 and 2.14 ns (place32604 and
# place31464, 1.49 and 1.59 ns of delay), which repair could not touch (-0.841 ns at u_out's port 4 turn
# register, and -0.645 ns at the port 4 FIFO macro); each as sg13g2_buf_8 took its path to -0.424 ns and
# +0.997 ns on the same parasitics.
proc keep_long_nets {span slew} {
  set block [ord::get_db_block]
  set limit [expr {$span * [$block getDefUnits]}]
  set kept [dict create]
  set freed [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2} continue
    set x1 {}; set x2 {}; set y1 {}; set y2 {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      if {$x1 eq "" || $x < $x1} { set x1 $x }
      if {$x2 eq "" || $x > $x2} { set x2 $x }
      if {$y1 eq "" || $y < $y1} { set y1 $y }
      if {$y2 eq "" || $y > $y2} { set y2 $y }
    }
    if {($x2 - $x1) + ($y2 - $y1) <= $limit} continue
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      if {[$iterm isOutputSignal]} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin slew_max] > $slew} {
          dict set freed [$inst getName] 1
          continue
        }
      }
      dict set kept [$inst getName] 1
    }
  }
  foreach name [dict keys $freed] { dict unset kept $name }
  foreach name [dict keys $kept] { set_dont_touch [get_cells $name] }
  set ::eco_kept_cells [dict keys $kept]
  puts "eco: [dict size $kept] cells on nets spanning more than $span um kept at their size,\
    [dict size $freed] drivers over $slew ns left free"
}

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
  set file [file join $::eco_work eco_hold_ends.rpt]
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

# FANOUT SPLITS
# The flow's timing counts the route stage's antenna diodes as loads: on run m4's route database they took 15
# nets past the Liberty fanout limit of 8 (up to 13 loads). Sign-off counts a diode as capacitance and not as
# fanout (s7), but repair_design acts on them, and it met the limit by chaining sg13g2_buf_1 (run e5c:
# fanout63476, a buf_1 behind a buf_1, drove nine loads at a 1.85 ns slew into a clock gate's enable). Each
# such net is split instead: its loads are halved by location into groups of at most seven, the group
# nearest the driver stays, and each other group gets an sg13g2_buf_4 at its centroid.
proc fanout_violators {file} {
  set f [open $file]
  set text [read $f]
  close $f
  set drivers {}
  set section 0
  foreach line [split $text "\n"] {
    if {[string match "max fanout*" $line]} { set section 1; continue }
    if {[regexp {^max } $line]} { set section 0 }
    if {$section && [regexp {^(\S+/\S+)\s+[0-9]+\s+[0-9]+\s+.*\(VIOLATED\)} $line -> pin]} { lappend drivers $pin }
  }
  return $drivers
}
proc split_fanouts {drivers} {
  set block [ord::get_db_block]
  set added 0
  foreach name $drivers {
    set driver [get_pins $name]
    set net [get_nets -of_objects $driver]
    lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] dx dy
    set groups [load_groups [get_pins -of_objects $net -filter "direction==input"] 7]
    set nearest -1
    set best 0
    set index 0
    foreach group $groups {
      set d 0
      foreach pin $group {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        set d [expr {$d + abs($x - $dx) + abs($y - $dy)}]
      }
      set d [expr {$d / [llength $group]}]
      if {$nearest < 0 || $d < $best} { set nearest $index; set best $d }
      incr index
    }
    set index 0
    foreach group $groups {
      if {$index != $nearest} {
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 -net $net -load_pins $group \
          -buffer_name fanout_split_$added -net_name fanout_split_$added]]
        place_at_centroid $buffer [lmap pin $group { sta::sta_to_db_pin $pin }]
        incr added
      }
      incr index
    }
  }
  puts "eco: [llength $drivers] nets over the fanout limit, $added buffers added"
}

# HOLD AT SRAM INPUTS
# Sign-off s6's hold misses at fast were data pins of the context store (71 endpoints, worst -0.074 ns), each
# driven by its SRAM input buffer (sg13g2_buf_4 beside the pin, place.tcl), and the stage's extraction reads
# the fast corner 24 ps optimistic there. Repair inserted a hold buffer at each (run e5), which the
# legalizer had to put up to 105 um away in the full rows by the pin edge. Such a buffer short of the margin,
# with at least 1 ns of setup room, becomes a delay cell in place instead: sg13g2_dlygate4sd2_1 (the same
# width, about 0.045 ns more at fast) for a shortfall up to 0.035 ns, else sg13g2_dlygate4sd3_1 (one site
# wider, about 0.19 ns more at fast, 0.43 ns more at slow). A second round takes an sg13g2_dlygate4sd2_1 that
# is still short to sg13g2_dlygate4sd3_1.
proc swap_sram_input_delays {margin} {
  set swaps 0
  set wider 0
  foreach {name slack} [hold_misses $margin] {
    set pin [get_pins $name]
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    if {$driver eq ""} continue
    set buffer [[sta::sta_to_db_pin $driver] getInst]
    set master [[$buffer getMaster] getName]
    if {![string match sram_in_* [$buffer getName]] || $master ni {sg13g2_buf_4 sg13g2_dlygate4sd2_1}} continue
    if {[llength [get_pins -of_objects $net -filter "direction==input"]] != 1} continue
    if {[get_property $pin slack_max] < 1.0} continue
    if {$margin - $slack <= 0.035 && $master eq "sg13g2_buf_4"} {
      set cell sg13g2_dlygate4sd2_1
    } else {
      set cell sg13g2_dlygate4sd3_1
      incr wider
    }
    replace_cell [get_cells [$buffer getName]] $cell
    incr swaps
  }
  puts "eco: $swaps SRAM input buffers swapped for delay cells ($wider one site wider)"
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

lassign [marker_nets $::env(ECO_MARKERS)] markers marked_nets
set marked_nets [lsort $marked_nets]
puts "eco: $markers router markers on [llength $marked_nets] nets"

# CLOCK PIN SLEW
# Up to run m4 the tree stage grouped a leaf's far sinks by count alone (FAR SINKS in cts.tcl), so that one
# buf_8 could clock registers 1,174 um apart (clkfar_14061648). Sign-off s6 read six register clock pins
# over the 150 ps limit at typical (worst 214.5 ps), all behind far-sink buffers whose sinks span 300 um or
# more in width plus height; m4 has 19 such buffers over 250 um and 430 in all. A far-sink buffer whose
# sinks span more than 250 um keeps the group nearest to it (groups of at most eight within 100 um); each
# other group gets a buf_8 of its own at its centroid, driven from the far-sink buffer's input net while
# that net has fewer than eight loads (the Liberty fanout limit), else from the far-sink buffer's output.
proc wide_far_leaves {} {
  set block [ord::get_db_block]
  set wide {}
  foreach inst [$block getInsts] {
    if {![string match clkfar_* [$inst getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
      - [tcl::mathfunc::min {*}$ys]}]
    if {$span > 250 * [$block getDefUnits]} { lappend wide $inst }
  }
  return $wide
}
proc split_far_leaves {leaves} {
  set block [ord::get_db_block]
  set added 0
  set second_level 0
  foreach inst $leaves {
    set out [[$inst findITerm X] getNet]
    set in [[$inst findITerm A] getNet]
    set pins [get_pins -of_objects [sta::find_net [$out getName]] -filter "direction==input"]
    set groups [load_groups $pins 8 [expr {100 * [$block getDefUnits]}]]
    lassign [$inst getLocation] bx by
    set nearest -1
    set best 0
    foreach group $groups index [lsearch -all $groups *] {
      set iterms [lmap pin $group { sta::sta_to_db_pin $pin }]
      set d 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set d [expr {$d + abs($x - $bx) + abs($y - $by)}]
      }
      set d [expr {$d / [llength $iterms]}]
      if {$nearest < 0 || $d < $best} { set nearest $index; set best $d }
    }
    foreach group $groups index [lsearch -all $groups *] {
      if {$index == $nearest} continue
      set iterms [lmap pin $group { sta::sta_to_db_pin $pin }]
      set loads [expr {[llength [$in getITerms]] - 1}]
      if {$loads < 8} {
        foreach iterm $iterms {
          $iterm disconnect
          $iterm connect $in
        }
        set source $in
      } else {
        set source $out
        incr second_level
      }
      set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net [$source getName]] \
        -load_pins $group -buffer_name clkslew_$added -net_name clkslew_$added]]
      [[$buffer findITerm X] getNet] setSigType CLOCK
      place_at_centroid $buffer $iterms
      incr added
    }
  }
  puts "eco: [llength $leaves] far-sink buffers with sinks over 250 um apart, $added buffers added ($second_level behind the far-sink buffer)"
}
set wide_leaves [wide_far_leaves]
puts "eco: [llength $wide_leaves] far-sink buffers with sinks over 250 um apart"

set turned [misoriented]
puts "eco: [expr {[llength $turned] / 2}] cells not in their row's orientation"
check_antennas -report_file $work/eco_antenna_before.rpt
set antennas [ant::antenna_violation_count]

if {$setup_slack < 0 || $hold_slack < 0 || $electrical > 0 || $markers > 0 || [llength $wide_leaves] > 0
    || [llength $turned] > 0 || $antennas > 0} {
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
  # A turned cell's pins move, so it counts as moved.
  reorient $turned
  foreach {inst orient} $turned { dict set places [$inst getName] turned }
  split_far_leaves $wide_leaves
  split_fanouts [fanout_violators $work/eco_drv_before.rpt]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $work/eco_drv_split.rpt
  set f [open $work/eco_drv_split.rpt]
  set electrical [regexp -all {\(VIOLATED\)} [read $f]]
  close $f
  puts "eco: $electrical electrical misses after the splits"
  if {$electrical > 0} { repair_design -slew_margin 5 -cap_margin 5 }
  skew_late_captures
  keep_long_nets 300 $::eco_keep_slew
  # The repairs of run e6 (commit 9985a48), the best routed result so far (sign-off s7: setup -0.104 ns,
  # hold -0.010 ns at fast). Each round's repair reads 0.2 to 0.3 ns better than its routed result (e5c
  # +0.022 to -0.183 ns, e6 0.05 margin to -0.128 ns, e7 +0.130 above a 0.15 ns margin to -0.141 ns): pin
  # swaps leave a net's extracted parasitics unmatched, and a net that a repair creates has none (EST-0027,
  # timed without wire). Run e8 on e6's database repaired setup by sizing only and hold to a 0.045 ns margin
  # (SRAM pins 0.06 ns, 112 buffers, 835 nets routed) and ended at -0.428 ns of setup and +0.034 ns of hold,
  # worse than e6; which change cost the setup was not separated.
  repair_timing -setup -setup_margin $::eco_setup_margin -max_utilization 80 {*}$::eco_setup_moves
  foreach name $::eco_kept_cells { unset_dont_touch [get_cells $name] }
  # At typical the stage reads register endpoints within 2 ps of sign-off (s6: -0.012 ns, the stage -0.010
  # ns). At fast sign-off s7 read -0.010 ns where the stage had +0.023 ns (u_aes.round_iv[13] to hx_iv[13]:
  # the same data delays, a capture clock 48 ps later in sign-off), and the context store's data pins 24 ps
  # worse (s6); those gaps are not covered by the margins below.
  swap_sram_input_delays 0.04
  repair_timing -hold -hold_margin $::eco_hold_margin -max_utilization 80
  mend_hold $::eco_hold_margin
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  set wanted [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "LOCKED"} { dict set wanted [$inst getName] [$inst getLocation] }
  }
  make_room [lmap name [dict keys $wanted] { $block findInst $name }] 10
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  if {[llength [misoriented]] > 0} { error "eco: [expr {[llength [misoriented]] / 2}] cells not in their row's orientation after legalization" }
  # New and resized cells that the legalizer moved more than 20 um from where the repair put them: their
  # wires run that much longer than the repair estimated.
  set far_moves 0
  dict for {name place} $wanted {
    lassign $place x y
    lassign [[$block findInst $name] getLocation] lx ly
    set moved [expr {(abs($lx - $x) + abs($ly - $y)) / double([$block getDefUnits])}]
    if {$moved > 20} {
      incr far_moves
      if {$far_moves <= 20} { puts [format "eco: %s moved %.1f um by legalization" $name $moved] }
    }
  }
  puts "eco: $far_moves new or resized cells moved more than 20 um by legalization"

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
  # HELD WIRES OVER CHANGED PINS
  # In run e5 (453 nets routed), 254 of the scratch router's 263 markers after its first round were Metal2
  # shorts of about 0.2 um, most of them at a pin of a new or resized cell that a held wire crossed, which the
  # scratch router may not move. Kept nets with a Metal1 or Metal2 shape or a low via over a signal pin of a
  # new, moved or resized cell (grown by 0.4 um) are routed again with the touched nets.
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
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr default_rule
    }
    dict set touched $name 1
    incr freed
  }
  puts "eco: [llength $changed_cells] new, moved or resized cells, $freed kept nets over their pins routed again"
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
  set touched [route_held $touched $work/eco_held 8]
  file copy -force $work/eco_held/held_drc.rpt $work/eco_drc.rpt
  # Saved before the antenna round, so that a stop in that round keeps the routed database.
  write_db $work/eco_drt.odb
  set moved [rerouted $before [census] $touched]
  puts "eco: after the router [dict size $touched] nets routed again, [llength $moved] other nets with a changed wire (first: [lrange $moved 0 9])"
  check_antennas -report_file $work/eco_antenna.rpt
  # One iteration a call: with the detailed router's wires as its source, a second iteration fell back to
  # wires drawn from the global routes (ECO 3). A net routed again after its diode can break the rule anew
  # (e13: net44279 at ratio 242.7), so up to three calls, each on freshly routed wires.
  for {set pass 1} {$pass <= 3 && [ant::antenna_violation_count] > 0} {incr pass} {
    remove_fillers
    set diodes [instance_names]
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    set repaired [dict create]
    foreach name [diode_nets $diodes] { dict set repaired $name 1 }
    puts "eco: antenna pass $pass, [dict size $repaired] nets with new diodes routed again"
    foreach name [dict keys [route_held $repaired $work/eco_antenna_held_$pass 8]] { dict set touched $name 1 }
    file copy -force $work/eco_antenna_held_$pass/held_drc.rpt $work/eco_drc.rpt
    check_antennas -report_file $work/eco_antenna.rpt
  }
  puts "eco: [ant::antenna_violation_count] antenna nets left"
  set moved [rerouted $before [census] $touched]
  puts "eco: [dict size $touched] nets routed again, [llength $moved] other nets with a changed wire (first: [lrange $moved 0 9])"
  if {[llength $moved] > 0} { error "eco: [llength $moved] kept nets with a changed wire" }

  # WHOLE-DIE CHECK
  # The scratch router counts no marker between two held wires, so the merged database is checked whole
  # (about seven minutes at four threads on m3).
  drt::check_drc -output_file $work/eco_check_drc.rpt
  lassign [marker_nets $work/eco_check_drc.rpt] markers marked_nets
  puts "eco: $markers markers on the whole die, on [llength $marked_nets] nets"

  # TIMING AFTER ROUTING
  read_extracted $work/eco_after
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  puts "eco: after routing setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns, hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns"
}

if {![file exists $work/eco_check_drc.rpt]} { file copy -force $::env(ECO_MARKERS) $work/eco_check_drc.rpt }
global_connect
write_db $::env(ECO_OUT)
