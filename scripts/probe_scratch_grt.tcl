# Probe of the ECO stage's scratch session (held_session in flow/eco_wires.tcl) up to its global route: on a
# scratch input (held.def and touched.txt, as a round leaves them in its eco_held folder), it reports the
# routing resources and the touched nets' demand, and the ground nets left after the route. The detailed
# router is not run. PROBE_ADJUST ("Metal2 0.2 Metal3 0.1 ...") replaces the session's layer adjustments for
# the layers it names. With PROBE_GUIDES set, the probe writes each touched net's guide length to that file
# (name, guide boxes, length in um along each box's longer side), to be set against the net's routed length
# before the round. Not part of CI.
#   env PROBE_DIR=build/mstx/eco1/eco_held FLOW=flow PLATFORM=... SRAM_VIEWS=... \
#     openroad -no_init -exit -threads 2 scripts/probe_scratch_grt.tcl
set f [open $::env(FLOW)/eco_wires.tcl]
set text [read $f]
close $f
# The session as the stage defines it, stopped where the detailed router would start.
set count [regsub {\n  detailed_route -output_drc \$folder/held_drc\.rpt [^\n]*\n} $text "\n  return\n" text]
if {$count != 1} {
  puts "FAIL the detailed router's call was found $count times in $::env(FLOW)/eco_wires.tcl"
  exit 1
}
if {[info exists ::env(PROBE_ADJUST)]} {
  foreach {layer value} $::env(PROBE_ADJUST) {
    set count [regsub "set_global_routing_layer_adjustment $layer \[0-9.\]+" $text \
                 "set_global_routing_layer_adjustment $layer $value" text]
    if {$count != 1} {
      puts "FAIL the adjustment of $layer was found $count times in the scratch session"
      exit 1
    }
    puts "probe: $layer adjustment $value"
  }
}
eval $text
set lefs [list $::env(PLATFORM)/lef/sg13g2_tech.lef $::env(PLATFORM)/lef/sg13g2_stdcell.lef]
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend lefs $::env(SRAM_VIEWS)/lef/$master.lef
}
held_session $::env(PROBE_DIR) $lefs 8
set ground {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "GROUND"} { lappend ground [$net getName] }
}
puts "probe: ground nets after the global route: [llength $ground] ([lrange $ground 0 4])"

if {[info exists ::env(PROBE_GUIDES)]} {
  set f [open $::env(PROBE_DIR)/touched.txt]
  set names [split [string trim [read $f]] "\n"]
  close $f
  set block [ord::get_db_block]
  set units [expr {double([$block getDefUnits])}]
  set out [open $::env(PROBE_GUIDES) w]
  set total 0.0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set length 0.0
    set guides [$net getGuides]
    foreach guide $guides {
      set box [$guide getBox]
      set length [expr {$length + max([$box dx], [$box dy]) / $units}]
    }
    set total [expr {$total + $length}]
    puts $out "$name\t[llength $guides]\t$length"
  }
  close $out
  puts [format "probe: guide length of %d touched nets %.1f mm" [llength $names] [expr {$total / 1000}]]
}
