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
# The model is written from the functional SDC without its set_driving_cell: the writer counts the ports'
# driving cells into the arcs (e14 at fast: clock-to-output 0.083 ns later with them, the first input's setup
# and hold arcs 0.069 ns apart), and the integrating level puts its own drivers ahead of the pins.
set sdc_in [open constraints/mstx.func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_lines {}
set dropped 0
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  lappend sdc_lines $line
}
if {$dropped != 1} {
  error "timing model: expected one set_driving_cell line in the functional SDC, found $dropped"
}
set model_sdc $build/timing_model_$corner.sdc
set sdc_out [open $model_sdc w]
puts $sdc_out [join $sdc_lines "\n"]
close $sdc_out
read_sdc $model_sdc
read_spef $build/views/mstx_$corner.spef

# The integrating level adds its own drivers, so the model starts from ideal edges at the ports.
set_input_transition 0.0 [all_inputs]
write_timing_model -library_name mstx_$corner $build/views/mstx_$corner.lib
