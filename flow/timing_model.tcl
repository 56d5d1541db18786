# One corner a session, since with several corners loaded the fast model takes the slow clock-to-output.
set build $::env(BUILD)
set corner $::env(CORNER)
set platform $::env(PLATFORM)
set sram_views $::env(SRAM_VIEWS)
set libraries {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $libraries $corner] cells macros
read_liberty $platform/lib/$cells.lib
foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $sram_views/lib/${master}_$macros.lib
}
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc constraints/mstx.func.sdc
read_spef $build/views/mstx_$corner.spef

# The integrating level adds its own drivers, so the model starts from ideal edges at the ports.
set_input_transition 0.0 [all_inputs]
write_timing_model -library_name mstx_$corner $build/views/mstx_$corner.lib
