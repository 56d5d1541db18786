set bound [expr {[info exists ::env(RESET_BOUND_NS)] ? $::env(RESET_BOUND_NS) : 7.5}]
set mode $::env(MODE)
set corner $::env(CORNER)
set label "$mode $corner"

proc fail {message} {
  puts "FAIL $::label: $message"
  exit 1
}

# CLEAR AND PRESET ARCS
# OpenSTA leaves these arcs off by default, so no path passes from a flop's clear pin to its output. They are
# turned on by command, because this OpenSTA traces sta_preset_clear_arcs_enabled and setting the documented
# name sta_preset_clr_arcs_enabled changes nothing.
sta::set_preset_clr_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} { fail "clear and preset arcs could not be enabled" }

# DATABASE, LIBERTY AND CONSTRAINTS
if {![file exists $::env(CHECK_DB)]} { fail "no database: $::env(CHECK_DB)" }
read_db $::env(CHECK_DB)
set ::flow_corners [list $corner]
source flow/liberty.tcl
set ::clock_tree_built 1
foreach sdc $::env(SDC) { read_sdc $sdc }

# PARASITICS
# Extracted SPEF for a routed database. The placement estimate is for trial runs on earlier stages only.
if {[info exists ::env(SPEF)]} {
  if {![file exists $::env(SPEF)]} { fail "no parasitics: $::env(SPEF)" }
  read_spef $::env(SPEF)
  set parasitics [file tail $::env(SPEF)]
} elseif {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "placement"} {
  source flow/rc.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  fail "neither SPEF nor ESTIMATE=placement given"
}
set unannotated [dict create]
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name]} { dict set unannotated $name 1 }
}

# RESET PINS
# Every clear or preset pin of a register that fab_clk does not clock, the synchronizer and release flops included.
set fabric_pins [dict create]
foreach pin [all_registers -clock fab_clk -async_pins] { dict set fabric_pins [get_full_name $pin] 1 }
set reset_pins {}
foreach pin [all_registers -async_pins] {
  if {![dict exists $fabric_pins [get_full_name $pin]]} { lappend reset_pins $pin }
}
if {![llength $reset_pins]} { fail "no reset pin found" }

# The fabric side's synchronizer of the core reset state takes the assertion at its first stage's D.
set fabric_flops [get_cells -quiet {u_regs.u_sync_core_reset.stage1*}]
if {[llength $fabric_flops] != 1} { fail "[llength $fabric_flops] first stages of u_regs.u_sync_core_reset found, 1 expected" }
set fabric_input [get_pins -of_objects $fabric_flops -filter "lib_pin_name == D"]
if {[llength $fabric_input] != 1} { fail "no D pin on [get_full_name $fabric_flops]" }

# ARRIVALS FROM THE FALL OF core_rst_n
# The assertion edge has no check at a clear pin, so most of these paths are unconstrained. OpenSTA leaves out
# the unconstrained ends of a query once any end in it is constrained, so the constrained ends are found
# first and the other pins are asked for as unconstrained. Each arrival counts from the pin, without the
# input delay that the shift SDC puts on it.
set arrivals [dict create]
set bare_drivers [dict create]
proc find_arrivals {pins args} {
  set ends [find_timing_paths -fall_from [get_ports core_rst_n] -to $pins -path_delay max {*}$args \
    -endpoint_path_count 1 -group_path_count [expr {2 * [llength $pins] + 10}]]
  foreach end $ends {
    set points [get_property $end points]
    foreach point $points {
      set name [get_full_name [get_property $point pin]]
      if {[dict exists $::unannotated $name]} { dict set ::bare_drivers $name 1 }
    }
    set arrival [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set name [get_full_name [get_property $end endpoint]]
    if {![dict exists $::arrivals $name] || [dict get $::arrivals $name] < $arrival} {
      dict set ::arrivals $name $arrival
    }
  }
}
set targets [concat $reset_pins $fabric_input]
find_arrivals $targets
set open_pins {}
foreach pin $targets {
  if {![dict exists $arrivals [get_full_name $pin]]} { lappend open_pins $pin }
}
if {[llength $open_pins]} { find_arrivals $open_pins -unconstrained }

# VERDICT
set failed 0
if {[dict size $bare_drivers]} {
  incr failed
  puts "FAIL $label: [dict size $bare_drivers] drivers on reset paths without parasitics, first [lindex [dict keys $bare_drivers] 0]"
}
set timed 0
set missing {}
set over 0
set worst -1.0
set worst_pin ""
foreach pin $reset_pins {
  set name [get_full_name $pin]
  if {![dict exists $arrivals $name]} {
    lappend missing $name
    continue
  }
  incr timed
  set arrival [dict get $arrivals $name]
  if {$arrival > $bound} { incr over }
  if {$arrival > $worst} {
    set worst $arrival
    set worst_pin $name
  }
}
set verdict [expr {$timed == [llength $reset_pins] && $over == 0 ? "ok  " : "FAIL"}]
if {$verdict ne "ok  "} { incr failed }
if {$worst_pin eq ""} { set worst_pin none }
puts [format "%s %s: %d reset pins, %d timed, %d over %.2f ns, worst %.3f ns at %s (%s)" $verdict $label \
  [llength $reset_pins] $timed $over $bound $worst $worst_pin $parasitics]
foreach name [lrange $missing 0 4] { puts "FAIL $label: no path from core_rst_n to $name" }

set name [get_full_name $fabric_input]
if {[dict exists $arrivals $name]} {
  set arrival [dict get $arrivals $name]
  set verdict [expr {$arrival <= $bound ? "ok  " : "FAIL"}]
  puts [format "%s %s: fabric synchronizer %s at %.3f ns" $verdict $label $name $arrival]
} else {
  set verdict FAIL
  puts "FAIL $label: no path from core_rst_n to $name"
}
if {$verdict ne "ok  "} { incr failed }

# WORST PATH
if {$worst_pin ne "none"} {
  report_checks -fall_from [get_ports core_rst_n] -to [get_pins $worst_pin] -unconstrained -path_delay max \
    -fields {slew capacitance fanout} -digits 3
}
if {$failed} { exit 1 }
