set build $::env(BUILD)
set stage $::env(STAGE)
read_db $build/$stage.odb
source $::env(FLOW)/liberty.tcl
source $::env(FLOW)/rc.tcl
set ::clock_tree_built 1
read_sdc constraints/mstx.func.sdc

# PARASITICS
# Placement estimates after the tree, the router's guides after global routing, extraction once routed.
switch $stage {
  cts { estimate_parasitics -placement }
  global_route {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    estimate_parasitics -global_routing
  }
  default {
    # One extraction with the technology LEF's cut resistances (rc.tcl), scaled to each corner as sign-off
    # scales it; adjust_rc scales the values as extracted, not as last adjusted.
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
    foreach corner $::flow_corners {
      set scale [dict get $::corner_rc_scale $corner]
      adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
      write_spef $build/${stage}_report_$corner.spef
      read_spef -corner $corner $build/${stage}_report_$corner.spef
    }
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/$stage.rpt w]

# AREA
set cells 0
set cell_area 0.0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  foreach {kind pattern} {clock_buffers clkbuf_* delay_buffers delaybuf_* hold_buffers hold* diodes ANTENNA_*} {
    if {[string match $pattern [$inst getName]]} { dict incr counts $kind }
  }
}
puts $report [format "cells                 %d, %.0f um2 without fill" $cells $cell_area]
dict for {kind count} $counts { puts $report [format "  %-19s %d" $kind $count] }

# TIMING
foreach {corner side label} {slow max "setup, slow" fast max "setup, fast" slow min "hold, slow" fast min "hold, fast"} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-21s worst slack %7.3f ns  TNS %9.3f ns" $label \
    [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
}

# CLOCK ARRIVALS
# Register clock pins only, at the slow corner.
foreach clock {core_clk fab_clk} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property [get_property $pin clocks] full_name] ne $clock} continue
    if {![string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "no clock arrival at [get_full_name $pin]" }
    lappend arrivals $arrival
  }
  if {![llength $arrivals]} { error "no register clocked by $clock" }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set sum 0.0
  foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
  set mean [expr {$sum / $count}]
  puts $report [format "%-21s %d registers, clock arrival %.3f to %.3f ns, mean %.3f ns" $clock $count \
    [lindex $arrivals 0] [lindex $arrivals end] $mean]
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $build/${stage}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $build/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${stage}_drv.rpt

# PICTURE
# Once routed, the rails on Metal1 and the grid on TopMetal1 are left out, so that the signal routing shows.
if {$stage in {cts global_route}} {
  save_image -resolution 5 $build/$stage.png
} else {
  save_image -resolution 2 -display_option {Layers/Metal1 false} -display_option {Layers/Via1 false} \
    -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} $build/$stage.png
}
