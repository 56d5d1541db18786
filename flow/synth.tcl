yosys -import

set build $::env(BUILD)
set platform $::env(PLATFORM)
set sram_views $::env(SRAM_VIEWS)

# LIBRARIES
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set liberty_args [list -liberty $cell_lib]
read_liberty -lib $cell_lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty -lib $sram_views/lib/${macro}_slow_1p08V_125C.lib
  lappend liberty_args -liberty $sram_views/lib/${macro}_slow_1p08V_125C.lib
}

# Clock gates are instantiated by the RTL, and delay cells are left to hold repair.
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
  lappend dont_use -dont_use $cell
}

# RTL
foreach file $::env(RTL) {
  read_verilog -noautowire $file
}
chparam -set GHASH_DIGIT $::env(GHASH_DIGIT) mstx_ghash
hierarchy -check -top mstx

# GENERIC SYNTHESIS
synth -top mstx -flatten
opt_clean -purge

# CLOCK GATES FOR ENABLE REGISTERS
# Registers that share an enable get one gate instead of a hold mux each; on this design that removes
# about 19,000 cells. The gate's test enable is scan_en, as for the gates that the RTL instantiates.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8
tee -q -o $build/clock_gates.list select -list t:sg13g2_slgcp_1
yosys cd mstx
set list [open $build/clock_gates.list]
foreach line [split [read $list] \n] {
  if {[regexp {^mstx/(.*)$} [string trim $line] -> gate]} {
    connect -port $gate SCE scan_en
  }
}
close $list
yosys cd ..

# Name every flop after the register bit it holds, so that equivalence and scan reports read like the RTL.
splitnets
yosys rename -wire t:*DFF*

# FLOPS AND GATES
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.006"
close $file
# ABC reads its script from a file and fills in no period there, so the flow writes a copy with {D} replaced.
set period_ps [expr {round($::env(CORE_PERIOD_NS) * 1000)}]
set source [open $::env(FLOW)/abc.script]
set abc_script [string map [list "{D}" $period_ps] [read $source]]
close $source
set copy [open $build/abc_filled.script w]
puts -nonewline $copy $abc_script
close $copy
abc -liberty $cell_lib {*}$dont_use -constr $constraints -D $period_ps -script $build/abc_filled.script

splitnets
opt_clean -purge

# ABC must leave no buffer: the few below drive output ports that copy another net.
select -assert-none t:sg13g2_buf_* t:sg13g2_dlygate*
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# REPORTS AND NETLIST
tee -o $build/synth_check.rpt check -assert -mapped
tee -o $build/synth_stat.rpt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
