# Probe of the ECO stage's long-net rule (keep_long_nets in flow/eco.tcl) on a routed database with a slow
# SPEF: which cells the rule keeps at their size with and without its slew exemption, and the slack that
# named drivers give when resized. Not part of CI (it needs a route database and its extraction).
#   env PROBE_DB=build/mstx/route.odb PROBE_SPEF=build/mstx/eco1/eco_before_slow.spef \
#     PROBE_CELLS="place32604 place31464" PROBE_SIZE=sg13g2_buf_8 BUILD=build/mstx FLOW=flow PLATFORM=... \
#     SRAM_VIEWS=... CORE_PERIOD_NS=7.5 openroad -no_init -exit -threads 1 scripts/probe_long_net_drivers.tcl
read_db $::env(PROBE_DB)
set ::flow_corners {slow}
source $::env(FLOW)/liberty.tcl
source $::env(FLOW)/rc.tcl
set ::clock_tree_built 1
source $::env(FLOW)/timing.tcl
read_spef -corner slow $::env(PROBE_SPEF)
report_worst_slack -max -digits 3

# The procedure as the stage defines it.
set f [open $::env(FLOW)/eco.tcl]
set text [read $f]
close $f
if {![regexp {proc keep_long_nets .*?\n\}\n} $text proc_text]} {
  puts "FAIL keep_long_nets not found in $::env(FLOW)/eco.tcl"
  exit 1
}
eval $proc_text
foreach slew {100 0.8} {
  keep_long_nets 300 $slew
  foreach cell $::env(PROBE_CELLS) {
    puts "probe: slew limit $slew ns: $cell kept [expr {[lsearch -exact $::eco_kept_cells $cell] >= 0}]"
  }
  foreach name $::eco_kept_cells { unset_dont_touch [get_cells $name] }
}

# The named drivers resized, on the same parasitics.
foreach cell $::env(PROBE_CELLS) {
  set pin [get_pins -of_objects [get_cells $cell] -filter "direction==output"]
  puts "probe: $cell [get_property [get_cells $cell] ref_name], slew [format %.3f [get_property $pin slew_max]] ns"
  replace_cell $cell $::env(PROBE_SIZE)
}
report_worst_slack -max -digits 3
