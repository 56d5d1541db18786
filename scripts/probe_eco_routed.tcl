# Probe of an ECO round's routed result: the routed length of every signal net and the worst setup and
# hold paths with their clock paths, on a routed database with the slow and fast parasitics that the round
# extracted. Run once on the round's input and once on its output, then compare the two folders with
# scripts/probe_eco_routed.py. Not part of CI (it needs routed databases and their extraction).
#   env PROBE_DB=build/mstx/eco1.odb PROBE_SPEF=build/mstx/eco1/eco_after PROBE_OUT=/tmp/after \
#     BUILD=build/mstx FLOW=flow PLATFORM=... SRAM_VIEWS=... CORE_PERIOD_NS=7.5 \
#     openroad -no_init -exit -threads 2 scripts/probe_eco_routed.tcl
# PROBE_SPEF is the stem that the round's read_extracted writes (STEM_slow.spef, STEM_fast.spef); without it
# the probe extracts the database itself.
read_db $::env(PROBE_DB)
set ::flow_corners {slow fast}
source $::env(FLOW)/liberty.tcl
source $::env(FLOW)/rc.tcl
set ::clock_tree_built 1
source $::env(FLOW)/timing.tcl
source $::env(FLOW)/eco_wires.tcl
set out $::env(PROBE_OUT)
file mkdir $out

# Routed length of each signal net, from the detailed router's segments (vias count no length).
set f [open $out/nets.tsv w]
set counted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  set length 0
  if {$wire ne "NULL"} {
    foreach piece [wire_pieces $wire] {
      if {[lindex $piece 0] ne "segment"} continue
      lassign [lrange $piece 4 end] x1 y1 e1 x2 y2 e2
      incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
  }
  puts $f "[$net getName]\t[$net getSigType]\t[expr {$length / double([[ord::get_db_block] getDefUnits])}]\t[$net getITermCount]"
  incr counted
}
close $f
puts "probe: $counted signal nets written to $out/nets.tsv"

# Without PROBE_SPEF the probe extracts the database itself, as the round does (read_extracted).
if {[info exists ::env(PROBE_SPEF)]} {
  foreach corner {slow fast} { read_spef -corner $corner $::env(PROBE_SPEF)_$corner.spef }
} else {
  read_extracted $out/probe
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set fields {-fields {cap slew fanout net} -digits 3 -format full_clock_expanded}
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 {*}$fields > $out/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 40 -endpoint_path_count 1 {*}$fields > $out/hold.rpt
puts "probe: paths written to $out/setup.rpt and $out/hold.rpt"

# The other database's worst endpoints, for a path against path comparison: PROBE_ENDPOINTS names a file
# of lines "setup NAME" or "hold NAME", NAME a pin or a register's instance.
if {[info exists ::env(PROBE_ENDPOINTS)]} {
  set f [open $::env(PROBE_ENDPOINTS)]
  set lines [split [string trim [read $f]] "\n"]
  close $f
  close [open $out/setup_named.rpt w]
  close [open $out/hold_named.rpt w]
  foreach line $lines {
    lassign $line check name
    # A report's endpoint is a pin, or a register's instance; brackets in names are escaped for the match.
    set pattern [string map {[ \\[ ] \\]} $name]
    set to [get_pins -quiet $pattern]
    if {[llength $to] == 0} {
      set to [get_cells -quiet $pattern]
    }
    if {[llength $to] == 0} {
      puts "probe: endpoint $name not in this database"
      continue
    }
    if {$check eq "setup"} {
      report_checks -path_delay max -corner slow -to $to {*}$fields >> $out/setup_named.rpt
    } else {
      report_checks -path_delay min -corner fast -to $to {*}$fields >> $out/hold_named.rpt
    }
  }
  puts "probe: [llength $lines] named endpoints written to $out/setup_named.rpt and $out/hold_named.rpt"
}
