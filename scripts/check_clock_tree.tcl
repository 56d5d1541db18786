# Clock arrival at every register of each clock, at the slow corner with the layout's extracted parasitics.
# Fails when a clock's mean insertion or its spread of register arrivals is over the specification's figure.
#   env CHECK_DB=build/mstx/final.odb SPEF=build/mstx/views/mstx_slow.spef PLATFORM=... SRAM_VIEWS=... \
#     openroad -no_init -exit scripts/check_clock_tree.tcl
set mean_limit [expr {[info exists ::env(MEAN_LIMIT)] ? $::env(MEAN_LIMIT) : 2.0}]
set spread_limit [expr {[info exists ::env(SPREAD_LIMIT)] ? $::env(SPREAD_LIMIT) : 0.35}]
if {![file exists $::env(SPEF)]} {
  puts "FAIL no parasitics: $::env(SPEF)"
  exit 1
}
read_db $::env(CHECK_DB)

# SLOW CORNER ONLY
set platform $::env(PLATFORM)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $::env(SRAM_VIEWS)/lib/${master}_slow_1p08V_125C.lib
}
set ::clock_tree_built 1
read_sdc constraints/mstx.func.sdc
read_spef $::env(SPEF)

set failed 0
foreach clock {core_clk fab_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "FAIL no clock arrival at [get_full_name $pin]"
      exit 1
    }
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} {
    puts "FAIL no register clocked by $clock"
    exit 1
  }
  set arrivals [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
  set mean [expr {$sum / [llength $arrivals]}]
  set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  set verdict [expr {$mean <= $mean_limit && $spread <= $spread_limit ? "ok  " : "FAIL"}]
  if {$verdict ne "ok  "} { incr failed }
  puts [format "%s %-8s %6d registers, arrival %.3f to %.3f ns, mean %.3f ns (limit %.2f), spread %.3f ns (limit %.2f)" \
    $verdict $clock [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean $mean_limit $spread $spread_limit]
}
if {$failed} { exit 1 }
