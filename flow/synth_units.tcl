yosys -import

set build $::env(BUILD)
set platform $::env(PLATFORM)
set sram_views $::env(SRAM_VIEWS)

# LIBRARIES
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib $cell_lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty -lib $sram_views/lib/${macro}_slow_1p08V_125C.lib
}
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

# SYNTHESIS WITH THE UNITS KEPT
# The same mapping and clock gates as the flat netlist (test enables left tied here), but each module is optimized on its own, so the counts are a little
# higher than those of synth.v.
synth -top mstx
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8
dfflibmap -liberty $cell_lib {*}$dont_use
opt
# ABC reads its script from a file and fills in no period there, so the flow writes a copy with {D} replaced.
set period_ps [expr {round($::env(CORE_PERIOD_NS) * 1000)}]
set source [open $::env(FLOW)/abc.script]
set abc_script [string map [list "{D}" $period_ps] [read $source]]
close $source
set copy [open $build/abc_filled.script w]
puts -nonewline $copy $abc_script
close $copy
abc -liberty $cell_lib {*}$dont_use -D $period_ps -script $build/abc_filled.script
opt_clean -purge

tee -o $build/synth_units.rpt stat -liberty $cell_lib -top mstx
