# Probe of the ECO stage's scratch session (held_session in flow/eco_wires.tcl) up to its global route: on a
# scratch input (held.def and touched.txt, as a round leaves them in its eco_held folder), it reports the
# routing resources and the touched nets' demand, and the ground nets left after the route. The detailed
# router is not run. Not part of CI.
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
