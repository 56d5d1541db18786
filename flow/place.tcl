set build $::env(BUILD)
read_db $build/stitched.odb
set block [ord::get_db_block]
source $::env(FLOW)/liberty.tcl
source $::env(FLOW)/rc.tcl
source $::env(FLOW)/timing.tcl

# The partial blockage over the context channel guides global placement only. The legalizer would take it as
# a hard blockage and empty the channel, so it goes now.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# The flops held at the SRAM pin edges during global placement may now move a little to become legal.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# PORT BUFFERS
# Every switching port gets its own buffer beside the pin.
buffer_ports

# SRAM INPUT DRIVERS
# Sign-off run s5 found 38 SRAM data and address pins over their 0.595 ns slew limit at slow (worst 0.975 ns),
# on nets that the global route had estimated at 0.62 ns at most. Every switching SRAM input whose driver
# stands more than 50 um from the pin gets its own buffer a few microns outside the pin edge, so the pin sees
# a short wire whatever way the net is routed. Pins that share a net on one macro (the mask bits) share a
# buffer. Flops held at the pin edges keep driving their pins directly: buffers beside them crowded the rows
# at the SA pin edges and pushed three lane state registers out of the channel in run m4.
set sram_buffers 0
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  set pins_by_net [dict create]
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [$iterm isClocked]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set far 0
    set box [$iterm getBBox]
    foreach other [$net getITerms] {
      if {![$other isOutputSignal] || [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} continue
      lassign [[$other getInst] getLocation] x y
      if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > 50 * [$block getDefUnits]} { set far 1 }
    }
    if {$far || [llength [$net getBTerms]]} { dict lappend pins_by_net [$net getName] $iterm }
  }
  dict for {net_name iterms} $pins_by_net {
    set xs {}
    set ys {}
    set pins {}
    foreach iterm $iterms {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set x [expr {[tcl::mathfunc::max {*}$xs] / 2 + [tcl::mathfunc::min {*}$xs] / 2}]
    set y [expr {[tcl::mathfunc::max {*}$ys] / 2 + [tcl::mathfunc::min {*}$ys] / 2}]
    set outside [expr {5 * [$block getDefUnits]}]
    if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
      set y [expr {[$macro_box yMin] - $outside}]
    } else {
      set y [expr {[$macro_box yMax] + $outside}]
    }
    set net_option [expr {[llength $pins] > 1 ? [list -net [sta::find_net $net_name]] : {}}]
    insert_buffer -buffer_cell sg13g2_buf_4 {*}$net_option -load_pins $pins \
      -location [list [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]] \
      -buffer_name sram_in_$sram_buffers -net_name sram_in_$sram_buffers
    incr sram_buffers
  }
}
puts "placement: $sram_buffers buffers at SRAM inputs"

# ELECTRICAL REPAIR
# Slew, capacitance and fanout at both corners, with the SDC's 5% derates. The scan enable and the new scan
# wires get their buffer trees here.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# LEGAL PLACEMENT
detailed_placement

# SETUP REPAIR
# Hold waits for the clock tree, since ideal clocks say nothing about it.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -max_utilization 75
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build/placed.odb
