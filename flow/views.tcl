set build $::env(BUILD)
set views $build/views
file mkdir $views
read_db $build/final.odb

# LAYOUT AND NETLIST
write_def $views/mstx.def
write_verilog $views/mstx.v
write_verilog -include_pwr_gnd $views/mstx_pg.v
write_abstract_lef -bloat_occupied_layers $views/mstx.lef

# LEF OBSTRUCTIONS
# The abstract covers the whole bounding box on every layer, TopMetal2 and the notch included. The block
# blocks only Metal1 to Metal5 over its L-shaped die: TopMetal1 holds its supply pins, and TopMetal2 and the
# notch, where the key store sits, are the top's. The obstruction is written as the two rectangles of the L.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set notch_x $width
set notch_y $height
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set x [expr {[$point getX] / double($dbu)}]
  set y [expr {[$point getY] / double($dbu)}]
  if {$x > 0 && $y > 0 && $x < $width && $y < $height} {
    set notch_x $x
    set notch_y $y
  }
}
set obstruction "  OBS\n"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  append obstruction "    LAYER $layer ;\n"
  append obstruction [format "     RECT  0 0 %.3f %.3f ;\n" $width $notch_y]
  append obstruction [format "     RECT  0 %.3f %.3f %.3f ;\n" $notch_y $notch_x $height]
}
append obstruction "  END\n"
set f [open $views/mstx.lef]
set lef [read $f]
close $f
if {[regsub {\n  OBS\n.*?\n  END\n} $lef "\n$obstruction" lef] != 1} {
  error "views: no obstruction section in the abstract LEF"
}
set f [open $views/mstx.lef w]
puts -nonewline $f $lef
close $f

# PARASITICS
# One extraction, since the rules file holds the nominal model, with the technology LEF's cut resistances
# (rc.tcl writes them into the database). mstx.spef holds the nominal values; mstx_slow.spef, mstx_typ.spef
# and mstx_fast.spef scale them as WIRE PARASITICS BY CORNER in rc.tcl does, and each timing model reads its
# own corner's file.
set ::flow_corners {slow typ fast}
source $::env(FLOW)/liberty.tcl
source $::env(FLOW)/rc.tcl
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $views/mstx.spef
# adjust_rc scales the values as extracted, not as last adjusted.
dict for {corner scale} $::corner_rc_scale {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
  write_spef $views/mstx_$corner.spef
}
