set build $::env(BUILD)
read_db $build/route.odb
source $::env(FLOW)/liberty.tcl
source $::env(PLATFORM)/setRC.tcl
set ::clock_tree_built 1
source $::env(FLOW)/timing.tcl

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(PLATFORM)/IHP_rcx_patterns.rules
write_spef $build/eco_before.spef
read_spef -corner slow $build/eco_before.spef
read_spef -corner fast $build/eco_before.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]

# REPAIR ROUND
# Only cells that the repair adds or resizes may move. Fill comes out around them and goes back after,
# and the touched nets are routed again from fresh guides.
if {$setup_slack < 0 || $hold_slack < 0} {
  set block [ord::get_db_block]
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  set before {}
  foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }

  global_route -start_incremental
  repair_timing -setup -setup_margin 0.02 -max_utilization 80
  repair_timing -hold -hold_margin 0.02 -max_utilization 80

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
      }
    }
  }
  puts "eco: [dict size $touched] nets touched"
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer Metal2 -top_routing_layer Metal5 -verbose 1
  check_antennas -report_file $build/eco_antenna.rpt
}

global_connect
write_db $build/final.odb
