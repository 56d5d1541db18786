set build $::env(BUILD)
read_db $build/placed.odb
source $::env(FLOW)/liberty.tcl
source $::env(PLATFORM)/setRC.tcl
source $::env(FLOW)/timing.tcl

# CLOCK TREE
# Liberty allows a fanout of 8 on every pin, clock buffers too. Leaves take six sinks everywhere, so that the
# leaves around the suspend decision keep two free places for the minimum-fragment change (DR-14) without a
# region of their own. The SRAM clock pins stay on the tree and are balanced with the registers.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 6 \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers 200 \
  -dont_use_dummy_load \
  -repair_clock_nets
estimate_parasitics -placement
detailed_placement

# PROPAGATED CLOCKS
# The port budgets move from the ideal edge to the mean register arrival once the tree is there.
set ::clock_tree_built 1
source $::env(FLOW)/timing.tcl
estimate_parasitics -placement
report_clock_skew -digits 3

# TIMING REPAIR
# Setup first, then hold at both corners. The hold margin leaves room for the routed parasitics.
repair_timing -setup -setup_margin 0.05 -max_utilization 80
repair_timing -hold -hold_margin 0.05 -max_utilization 80
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build/cts.odb
