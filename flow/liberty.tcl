# CORNERS
# Stages repair at the slow and fast corners. The ECO stage also loads the typical corner (::flow_corners set
# before this file), since sign-off checks hold there too and run s6 found five typical-corner hold misses
# from clock skew that the fast corner did not show.
set platform $::env(PLATFORM)
set sram_views $::env(SRAM_VIEWS)
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if {![info exists ::flow_corners]} { set ::flow_corners {slow fast} }
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

define_corners {*}$::flow_corners
foreach corner $::flow_corners {
  lassign [dict get $corner_views $corner] cells macros
  read_liberty -corner $corner $platform/lib/$cells.lib
  foreach master $macro_masters {
    read_liberty -corner $corner $sram_views/lib/${master}_$macros.lib
  }
}
