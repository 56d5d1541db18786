set build $::env(BUILD)

# FREE SPACE
# The stage writes two databases of about 200 MB each after some three hours of routing, and run m6 lost its
# route when the build disk filled at that point. It stops at the start instead when less than
# ROUTE_MIN_FREE_GB (default 5) is free beside the build folder.
set min_free_gb 5
if {[info exists ::env(ROUTE_MIN_FREE_GB)]} { set min_free_gb $::env(ROUTE_MIN_FREE_GB) }
set free_kb [lindex [regexp -all -inline {\S+} [lindex [split [exec df -Pk $build] "\n"] end]] 3]
if {![string is integer -strict $free_kb]} { error "route: could not read the free space beside $build" }
if {$free_kb < $min_free_gb * 1024 * 1024} {
  error [format "route: %.1f GB free beside %s, less than %s GB" [expr {$free_kb / 1048576.0}] $build $min_free_gb]
}
puts [format "route: %.1f GB free beside %s" [expr {$free_kb / 1048576.0}] $build]

read_db $build/global_route.odb
source $::env(FLOW)/liberty.tcl
source $::env(FLOW)/rc.tcl
set ::clock_tree_built 1
source $::env(FLOW)/timing.tcl

# FILL
# Filler only, no decoupling cells. Placed ahead of detailed routing, they route clean.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# DETAILED ROUTE
# In runs r1 and v2 the last few hundred markers fell by about 5% a pass at 20 minutes a pass, nine in ten
# of them on Metal2. The router stops after pass 8, the ninth pass counting from 0 (2.1 hours at twelve
# threads in run r2), and the ECO stage routes the nets that still carry markers again from fresh guides.
# A marker report after every pass shows where the markers are even in a run that has to be stopped. The
# routed database is saved before the antenna round as well, so that a stop in that round keeps the route.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 8 -verbose 1
write_db $build/route_drt.odb

# ANTENNAS
# The router can leave long wires on a gate that the guides did not foresee. One more round of diodes and
# an incremental route clears them.
check_antennas -report_file $build/route_antenna.rpt
if {[ant::antenna_violation_count] > 0} {
  remove_fillers
  # One iteration: on the detailed router's wires the tool warns against more (GRT-0121).
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 8 -verbose 1
  check_antennas -report_file $build/route_antenna.rpt
}

global_connect
write_db $build/route.odb
