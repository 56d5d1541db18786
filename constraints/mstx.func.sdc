source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name fab_clk -period 10.0 [get_ports fab_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: scan muxes and clock gate test enables are off, and the core reset goes through its synchronizer.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ENVIRONMENT
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# CORE_CLK: QUEUE MANAGER
set core_outside [at_mean_arrival core_clk]
set qm_inputs [get_ports {qm_valid qm_data[*] qm_sof qm_eof qm_bytes[*] qm_port[*] qm_express qm_sa[*] qm_len[*]}]
set_input_delay {*}$core_outside -max 3.0 $qm_inputs
set_input_delay {*}$core_outside -min 0.0 $qm_inputs
set_output_delay {*}$core_outside -max 3.0 [get_ports {qm_ready[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {qm_ready[*]}]

# CORE_CLK: KEY PORT
set key_inputs [get_ports {key_valid key_data[*] key_sa[*] key_last}]
set_input_delay {*}$core_outside -max 2.7 $key_inputs
set_input_delay {*}$core_outside -min 0.0 $key_inputs
set_output_delay {*}$core_outside -max 2.7 [get_ports key_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports key_ready]

# CORE_CLK: MAC CHANNELS
set_input_delay {*}$core_outside -max 3.8 [get_ports mac*_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports mac*_ready]
set mac_outputs [get_ports {mac*_valid mac*_data[*] mac*_last mac*_keep}]
set_output_delay {*}$core_outside -max 3.8 $mac_outputs
set_output_delay {*}$core_outside -min 0.0 $mac_outputs

# CORE_CLK: CORE RESET
# core_rst_n is asserted asynchronously and has no clock of its own. OpenSTA leaves clear-to-output arcs out
# by default, so this bound ends at the synchronizer's two clear pins, where it holds the rising edge less the
# recovery time, and at the bypass gate. The assertion through the clear arcs to every core reset pin and to
# the fabric side's synchronizer is held to 7.5 ns by our own check (scripts/check_reset_bound.tcl), in both
# modes and at every corner.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports core_rst_n]
# Release is timed by the synchronizer, so there is no hold relation to the pin.
set_false_path -hold -from [get_ports core_rst_n]

# FAB_CLK: AHB-LITE, ITS RESET AND THE INTERRUPT
set fab_outside [at_mean_arrival fab_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready fab_rst_n}]
set_input_delay {*}$fab_outside -max 4.5 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_output_delay {*}$fab_outside -max 4.5 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# CROSSINGS
# The clocks are asynchronous. Every crossing is a synchronizer or data held under a synchronized handshake,
# so each direction is bounded to one core period to keep held data ahead of its request, with no latency credit.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# A hold check between unrelated clock edges has no meaning, and the synchronizers absorb any early arrival.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# SCAN PORTS
# Quiet in functional mode, but still given the specification's budget against the clock of each chain.
# Chains 0 to 7 hold core flops and chain 8 the fabric flops.
foreach {clock first last} {core_clk 0 7 fab_clk 8 8} {
  set outside [at_mean_arrival $clock]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$outside -max 3.75 [get_ports scan_in_$chain]
    set_input_delay {*}$outside -min 0.0 [get_ports scan_in_$chain]
    set_output_delay {*}$outside -max 3.75 [get_ports scan_out_$chain]
    set_output_delay {*}$outside -min 0.0 [get_ports scan_out_$chain]
  }
}
