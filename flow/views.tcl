set build $::env(BUILD)
set views $build/views
file mkdir $views
read_db $build/final.odb

# LAYOUT AND NETLIST
write_def $views/mstx.def
write_verilog $views/mstx.v
write_verilog -include_pwr_gnd $views/mstx_pg.v
write_abstract_lef -bloat_occupied_layers $views/mstx.lef

# PARASITICS
# One extraction serves both corners, since the rules file holds the nominal model.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $views/mstx.spef
