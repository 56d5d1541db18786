set build $::env(BUILD)
read_db $build/stitched.odb
source $::env(FLOW)/liberty.tcl
source $::env(PLATFORM)/setRC.tcl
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
