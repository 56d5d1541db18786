set build $::env(BUILD)
read_db $build/cts.odb
source $::env(FLOW)/liberty.tcl
source $::env(FLOW)/rc.tcl
set ::clock_tree_built 1
source $::env(FLOW)/timing.tcl

# DIODES AT GATE COPIES
# A gate copy's enable and scan enable come from far away, and its input gate is small (0.18 um2). The route
# stage's antenna round left five such nets over the ratio in run m3 (s5, worst 329 against 200), so every
# copy gets a diode beside each of the two pins before the guides are made. They go in ahead of the first
# parasitics estimate: cells created after it left the estimator inconsistent for the global route's
# estimate (EST-0104).
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set gate_diodes 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  lassign [$gate getLocation] x y
  foreach pin {GATE SCE} {
    set net [[$gate findITerm $pin] getNet]
    if {$net eq "NULL"} continue
    set diode [odb::dbInst_create $block $diode_master gate_diode_$gate_diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr gate_diodes
  }
}
puts "global route: $gate_diodes diodes at gate copies"
global_connect
detailed_placement

# SETUP AFTER HOLD
# Hold buffers and the legalizer after them cost some setup paths up to 1.4 ns (the frame counters'
# carry chains), and the reset tree misses recovery. One more setup pass before routing mends both.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -max_utilization 80
detailed_placement

# ROUTING RESOURCES
# Metal1 carries only the rails and cell pins. North to south traffic passes the SA store only through
# the corridors beside it, so the vertical layers keep most of their tracks (Metal4 nearly all), while
# Metal2 and Metal3 stay emptier around the cell pins for the detailed router.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
global_route -congestion_iterations 60 -congestion_report_file $build/global_route_congestion.rpt -verbose

# REPAIR ON ROUTED LENGTHS
# Nets that detour around the SA store come out far longer than placement estimated, so setup and hold are
# repaired on the router's lengths. The repairs do not keep the router's incremental state: in run m1 its
# edge usage overflowed during the setup repair (GRT-0228, usage 65483 on one edge, the sign of a count
# below zero), so the whole design is routed again after them. Setup repair here only sizes, swaps and
# clones: in run m3 its buffering left a chain of twelve sg13g2_buf_1 within 40 um on a MAC ready path
# (1.45 ns), which read -0.307 ns once routed again. Hold is repaired on the router's lengths too, since the
# clock nets' routed delays moved hold by up to 0.3 ns against the tree stage's estimate (m3: -0.289 ns at
# fast).
#
# Slew, capacitance and fanout are not repaired here. From run m5's tree database that repair put 593
# buffers on 465 nets (345 slew and 146 fanout misses, the latter from the diodes above, which sign-off
# does not count as fanout), and the second global route then kept 200 overflowing edges after 313 extra
# iterations (m5), also when routed incrementally (trial g6); without it the second global route
# converged after 26 iterations (trial g8). The nets that detour around the SA store are those that cross
# it from south to north: 606 on m5's tree database against 474 on m4's. The ECO stage repairs slew and
# capacitance to the Liberty limits on extracted wires.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.0 -max_utilization 80 -skip_buffering
repair_timing -hold -hold_margin 0.05 -max_utilization 80
detailed_placement
global_route -congestion_iterations 60 -congestion_report_file $build/global_route_repaired.rpt -verbose

# ANTENNAS
# Diodes go in while the guides are still open, so that detailed routing sees them.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db $build/global_route.odb
