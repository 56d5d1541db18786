# WIRE PARASITICS BY CORNER
# The platform's layer and wire values stand for the extraction rules' nominal corner. Sign-off extracts
# with the same rules and then takes 1.12 times the capacitance at the slow corner and 0.88 times at the
# fast one, with the resistance as extracted at every corner (its SPEF files differ only in C_UNIT), and
# counts each via cut at the technology LEF's resistance (20 ohms for Via1 to Via4, ten times the
# platform's figure). Run m3 read -0.456 ns of setup on its routed wires at nominal and -0.922 ns in
# sign-off, so the flow repairs against the same scaled values, and the typical corner (ECO stage only)
# against the nominal ones. Up to commit 22b0b6a the flow scaled the resistance too; on run e6's final
# database its fast corner then read hold +0.023 ns where sign-off s7 read -0.010 ns (the capture clock of
# hx_iv[13] 48 ps earlier), and with s7's own SPEF files the same session read -0.010 ns.
#
# The database holds a tenth of the LEF's cut resistance (Via1 to Via4 read back as 2.0 ohms, the contact
# as its 22), and the estimate and the ECO stage's extraction both take the database's value, so up to run
# m4 they counted 2 ohms a via. The cut resistances are read from the technology LEF here and written into
# the database, where the extraction finds them, and into each corner's via values.
set lef_file [open $::env(PLATFORM)/lef/sg13g2_tech.lef]
set cut_layer ""
set cut_ohms [dict create]
foreach line [split [read $lef_file] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set cut_layer $name; set cut_type 0; continue }
  if {$cut_layer eq ""} continue
  if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut_type 1 }
  if {$cut_type && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cut_ohms $cut_layer $ohms
    set cut_layer ""
  }
  if {[regexp {^\s*END\s+\S+} $line]} { set cut_layer "" }
}
close $lef_file
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} continue
  if {![dict exists $cut_ohms [$layer getName]]} { error "rc: no resistance for cut layer [$layer getName] in the technology LEF" }
  $layer setResistance [dict get $cut_ohms [$layer getName]]
}
set rc_file [open $::env(PLATFORM)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

set ::corner_rc_scale {slow 1.12 typ 1.0 fast 0.88}
foreach corner $::flow_corners {
  set scale [dict get $::corner_rc_scale $corner]
  foreach line $rc_lines {
    if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
      if {[string match "*-via*" $arguments]} continue
      set scaled {}
      set previous {}
      foreach word $arguments {
        if {$previous eq "-capacitance"} {
          set word [expr {$word * $scale}]
        }
        lappend scaled $word
        set previous $word
      }
      $command {*}$scaled -corner $corner
    }
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}] -corner $corner
    }
  }
}
