# WIRE PARASITICS BY CORNER
# The platform's layer and wire values stand for the extraction rules' nominal corner. Sign-off extracts
# with the same rules and then takes 1.12 times the resistance and capacitance at the slow corner and 0.88
# times at the fast one, and counts each via cut at the technology LEF's resistance (20 ohms for Via1 to
# Via4, ten times the platform's figure). Run m3 read -0.456 ns of setup on its routed wires at nominal and
# -0.922 ns in sign-off, so the flow repairs against the same scaled values.
set rc_file [open $::env(PLATFORM)/setRC.tcl]
set rc_lines [split [read $rc_file] "\n"]
close $rc_file

foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line $rc_lines {
    if {[regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
      if {[string match "*-via*" $arguments]} continue
      set scaled {}
      set previous {}
      foreach word $arguments {
        if {$previous eq "-resistance" || $previous eq "-capacitance"} {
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
