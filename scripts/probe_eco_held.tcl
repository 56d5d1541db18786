# Probe of the held route (route_held in flow/eco_wires.tcl) on a copy of a routed database: a small setup
# repair, then only its nets are routed while every other wire is held. Not part of CI (it needs route.odb).
#   env PROBE_DB=build/probe/route.odb PROBE_OUT=build/probe FLOW=flow PLATFORM=... SRAM_VIEWS=... THREADS=4 \
#     openroad -no_init -exit -threads 4 scripts/probe_eco_held.tcl
set out $::env(PROBE_OUT)
file mkdir $out
set ::build $out
set start [clock seconds]
read_db $::env(PROBE_DB)
source $::env(FLOW)/liberty.tcl
source $::env(PLATFORM)/setRC.tcl
set ::clock_tree_built 1
source $::env(FLOW)/timing.tcl
source $::env(FLOW)/eco_wires.tcl
set block [ord::get_db_block]

proc elapsed {} { return "[expr {([clock seconds] - $::start) / 60.0}] min" }

proc extracted_slack {spef} {
  extract_keeping_wires $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return [lsort $pins]
}

# TIMING BEFORE
lassign [extracted_slack $out/before.spef] setup_before hold_before
puts "probe: before setup [format %.3f [expr {$setup_before * 1e9}]] ns, hold [format %.3f [expr {$hold_before * 1e9}]] ns ([elapsed])"

# THE CHANGE
# Setup repair on the worst path only, with the stage's settings otherwise. Only cells that it adds or
# resizes may move.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15
remove_fillers
set masters [dict create]
set places [dict create]
set connections [dict create]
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
repair_timing -setup -setup_margin 0.02 -repair_tns 0 -max_utilization 80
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

# Nets whose pins changed or moved.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set iname [$inst getName]
    if {![dict exists $places $iname] || [dict get $places $iname] ne [$inst getLocation]
        || [dict get $masters $iname] ne [[$inst getMaster] getName]} {
      set changed 1
    }
  }
  if {$changed} {
    dict set touched $name 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
  }
}
global_route -end_incremental
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name] || [$net getWire] ne "NULL"} continue
  if {[dict exists $before $name] && [dict get $before $name] ne "none"} { dict set touched $name 1 }
}
set edited [dict size $touched]
puts "probe: $edited nets touched by the repair ([elapsed])"

# HELD ROUTE
set route_start [clock seconds]
set touched [route_held $touched $out/held 8]
set route_time [expr {[clock seconds] - $route_start}]
set after [census]
set moved [rerouted $before $after $touched]
puts "probe: [dict size $touched] nets routed ([expr {[dict size $touched] - $edited}] kept nets added for markers), [llength $moved] kept nets with a changed wire (first: [lrange $moved 0 9]), route [expr {$route_time / 60.0}] min"
write_db $out/held.odb

# TIMING AFTER
lassign [extracted_slack $out/after.spef] setup_after hold_after
puts "probe: after setup [format %.3f [expr {$setup_after * 1e9}]] ns, hold [format %.3f [expr {$hold_after * 1e9}]] ns ([elapsed])"

# WHOLE-DIE CHECK
# The scratch router counts no marker between two held wires, so the spliced database is checked whole.
drt::check_drc -output_file $out/check_drc.rpt
puts "probe: [llength [regexp -all -inline {violation type:} [read [open $out/check_drc.rpt]]]] markers on the whole die ([elapsed])"

# BAD INPUTS
# The census must see a kept net whose wire was taken off behind its back, the scratch session's guard a
# special box taken away, and the wire comparison of the merge a wire copied onto another net.
set failures 0
set victim ""
dict for {name entry} $after {
  if {![dict exists $touched $name] && $entry ne "none"} { set victim $name; break }
}
odb::dbWire_destroy [[$block findNet $victim] getWire]
set seen [rerouted $before [census] $touched]
if {[lsearch -exact $seen $victim] >= 0 && [llength $seen] == [llength $moved] + 1} {
  puts "probe: bad input seen by the census ($victim)"
  incr failures
}

set count [special_boxes]
foreach net [$block getNets] {
  if {[llength [$net getSWires]] > 0} {
    odb::dbSBox_destroy [lindex [[lindex [$net getSWires] 0] getWires] 0]
    break
  }
}
if {[catch {check_special_boxes $count} message]} {
  puts "probe: bad input seen by the special box guard: $message"
  incr failures
}

lassign [lrange [dict keys $touched] 0 1] first second
set copy [odb::dbWire_create [odb::dbNet_create $block probe_copy]]
copy_wire [[$block findNet $first] getWire] $copy
set same [expr {[wire_keys $copy] eq [wire_keys [[$block findNet $first] getWire]]}]
set other [expr {[wire_keys $copy] eq [wire_keys [[$block findNet $second] getWire]]}]
if {$same && !$other} {
  puts "probe: wire comparison finds the copy of $first equal to it and unequal to $second"
  incr failures
}
puts "probe: $failures of 3 bad inputs seen"
if {$failures != 3 || [llength $moved] > 0} { exit 1 }
