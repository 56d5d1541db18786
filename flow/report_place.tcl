set build $::env(BUILD)
read_db $build/placed.odb
source $::env(FLOW)/liberty.tcl
source $::env(FLOW)/rc.tcl
read_sdc constraints/mstx.func.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/place.rpt w]

# AREA
set cells 0
set flops 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} { incr flops }
  if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} { incr buffers }
}
set points [[$block getDieAreaPolygon] getPoints]
set core [$block getCoreArea]
set die [$block getDieArea]
set margin_x [expr {[$core xMin] - [$die xMin]}]
set margin_y [expr {[$core yMin] - [$die yMin]}]
set notch_area 0.0
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  if {[$point getX] > [$die xMin] && [$point getX] < [$die xMax] && [$point getY] > [$die yMin] && [$point getY] < [$die yMax]} {
    set notch_area [expr {double([$die xMax] - [$point getX]) * ([$die yMax] - [$point getY])}]
  }
}
set core_area [expr {(double([$core dx]) * [$core dy] - $notch_area) / $dbu / $dbu}]
puts $report [format "cells                 %d (flops %d, buffers and delay cells %d)" $cells $flops $buffers]
puts $report [format "cell area             %.0f um2" $cell_area]
puts $report [format "macro area            %.0f um2" $macro_area]
puts $report [format "L-shaped core area    %.0f um2" $core_area]
puts $report [format "utilization           %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# TIMING
# Setup is judged at the slow corner and hold at the fast one, with ideal clocks and placement parasitics.
foreach {corner side label} {slow max "setup, slow" fast min "hold, fast" slow min "hold, slow"} {
  set scene [sta::find_scene $corner]
  puts $report [format "%-21s worst slack %7.3f ns  TNS %9.3f ns" $label \
    [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 3 > $build/place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $build/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_drv.rpt

# PICTURE
save_image -resolution 5 $build/placed.png
