# FLOW CONSTRAINTS
read_sdc constraints/mstx.func.sdc

# The flow leaves scan_en and test_mode free, so that their nets get buffer trees and shift paths get
# hold repair. Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# Clock gates come from the RTL only, and sg13g2_dfrbp_2 and sg13g2_sighold are barred by the kit's flow.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Cells that the kit has in one strength only (sg13g2_nand4_1, o21ai_1) drove clock gate enables and lane
# inputs at slews of 2 to 4 ns, within Liberty's 2.51 ns or just over it, and repair left them alone. The
# flow's own limit makes repair buffer such nets (trial b4). Sign-off keeps the Liberty limits.
set_max_transition 0.8 [current_design]
