# Bad inputs for the ECO stage's wire guard (check_wires in flow/eco.tcl), run on the route stage's
# database: both cases must stop the guard with an error. Not part of CI (it needs route.odb).
#   env BUILD=build/mstx FLOW=flow PLATFORM=... openroad -no_init -exit -threads 2 scripts/probe_eco_guard.tcl
read_db $::env(BUILD)/route.odb
source $::env(FLOW)/liberty.tcl
source $::env(PLATFORM)/setRC.tcl
# The guard's procedures are taken from the stage's scripts themselves, so that the probe runs the committed text.
source $::env(FLOW)/eco_wires.tcl
set f [open $::env(FLOW)/eco.tcl]
set text [read $f]
close $f
if {![regexp "\nproc check_wires .*?\n\\\}\n" $text body]} { error "probe: check_wires not found in eco.tcl" }
eval $body

set block [ord::get_db_block]
set before [census]
set failures 0

# Case 0, a good input: nothing changed, so the guard must pass.
if {[catch {check_wires $before [dict create]} message]} { puts "probe case 0 stopped (wrong): $message"; exit 1 }
puts "probe case 0 passed"

# The ECO runs 1 to 3's sequence on two nets: wires taken off, an incremental global route, one
# antenna-repair iteration, which draws wires from the global routes on nets without one.
set one [$block findNet _000001_]
set eight [$block findNet _000008_]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# The route stage's fill leaves no room for the repair's diodes.
remove_fillers
global_route -start_incremental
odb::dbWire_destroy [$one getWire]
odb::dbWire_destroy [$eight getWire]
global_route -end_incremental
repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10

# Case 1: neither net is touched, so both are kept nets whose wires changed.
if {[catch {check_wires $before [dict create]} message]} { puts "probe case 1 stopped: $message"; incr failures } else { puts "probe case 1 passed (wrong)" }

# Case 2: only _000008_ is touched, and it has a wire again.
if {[catch {check_wires $before [dict create _000008_ 1 _000001_ 1]} message]} { puts "probe case 2 stopped: $message"; incr failures } else { puts "probe case 2 passed (wrong)" }
puts "probe: $failures of 2 bad inputs stopped the guard"
if {$failures != 2} { exit 1 }
