# Probe of the ECO router on a routed database after extraction: the stage keeps the router's wires aside
# while extraction orders them (extract_keeping_wires in flow/eco_wires.tcl), a few cells near SRAMs and
# elsewhere are resized or moved, only their nets are routed again, and every other net must keep its
# wire. With PROBE_ORDERED set it only counts what plain extraction does to the wires. Not part of CI (it needs a routed database).
#   env PROBE_DB=build/m1/route_drt.odb PROBE_OUT=build/probe PROBE_ITER=1 FLOW=flow PLATFORM=... \
#     SRAM_VIEWS=... openroad -no_init -exit -threads 4 scripts/probe_eco_order.tcl
set out $::env(PROBE_OUT)
file mkdir $out
read_db $::env(PROBE_DB)
source $::env(FLOW)/liberty.tcl
source $::env(PLATFORM)/setRC.tcl
source $::env(FLOW)/eco_wires.tcl
set block [ord::get_db_block]
set start [clock seconds]
proc elapsed {} { return "[expr {[clock seconds] - $::start}] s" }

# Nets whose wire the router would read with a diagonal: a path that turns into a point with an extension.
proc misread_nets {} {
  set names {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set points {}
    $decoder begin [$net getWire]
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lappend points [$decoder getPoint]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$decoder getPoint_ext] 0 1]
        if {[llength $points] >= 2} {
          lassign [lindex $points end-1] x0 y0
          lassign [lindex $points end] x1 y1
          lassign $point x2 y2
          if {($x0 == $x1) != ($x1 == $x2)} {
            lappend names [$net getName]
            break
          }
        }
        lappend points $point
      } else {
        set points {}
      }
    }
  }
  return $names
}

proc patch_count {} {
  set count 0
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      if {$op == $odb::dbWireDecoder_RECT} { incr count }
    }
  }
  return $count
}

proc ordered_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isWireOrdered]} { incr count }
  }
  return $count
}

# EXTRACTION
# Once without keeping the wires, to count what the ordered encoding loses, and once as the stage does it.
set original [census]
puts "probe: [dict size $original] nets read, [llength [misread_nets]] misread by the router, [patch_count] patches ([elapsed])"
if {[info exists ::env(PROBE_ORDERED)]} {
  define_process_corner -ext_model_index 0 nominal
  set ::extraction_corner nominal
  extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
  set misread [misread_nets]
  puts "probe: after extraction [ordered_count] ordered nets, [llength $misread] misread by the router (first: [lrange $misread 0 4]), [patch_count] patches ([elapsed])"
  exit
}
extract_keeping_wires $out/probe.spef
set back [census]
set differ [rerouted $original $back {}]
puts "probe: after extraction [ordered_count] ordered nets, [llength [misread_nets]] misread, [patch_count] patches, [llength $differ] nets with other pieces (first: [lrange $differ 0 4]) ([elapsed])"

if {[info exists ::env(PROBE_STOP)]} exit

# THE CHANGE
# Drivers of SRAM inputs and data buffers elsewhere take a stronger size, and two inverters move by a few
# sites. Only they may move.
set changed {}
foreach inst [$block getInsts] {
  if {[llength $changed] == 4} break
  if {![string match RM_IHPSG13* [[$inst getMaster] getName]]} continue
  set found 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$found || $net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [regexp {^sg13g2_buf_[12]$} [[[$driver getInst] getMaster] getName]]} {
        lappend changed [$driver getInst]
        set found 1
        break
      }
    }
  }
}
set near [llength $changed]
set strong [[ord::get_db] findMaster sg13g2_buf_4]
set far 0
foreach inst [$block getInsts] {
  if {$far == 4} break
  if {[[$inst getMaster] getName] ne "sg13g2_buf_2" || [lsearch -exact $changed $inst] >= 0} continue
  lappend changed $inst
  incr far
}
set moved {}
foreach inst [$block getInsts] {
  if {[llength $moved] == 2} break
  if {[[$inst getMaster] getName] eq "sg13g2_inv_1" && [$inst getPlacementStatus] eq "PLACED"} { lappend moved $inst }
}

global_route -start_incremental
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
remove_fillers
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
foreach inst $changed {
  $inst swapMaster $strong
  $inst setPlacementStatus PLACED
}
foreach inst $moved {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 2880}] $y
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

set touched [dict create]
foreach inst [concat $changed $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
global_route -end_incremental
puts "probe: $near cells at SRAM inputs and $far elsewhere resized, [llength $moved] moved ([join [lmap inst [concat $changed $moved] {$inst getName}]]), [dict size $touched] nets touched"

# ROUTING ONLY THE TOUCHED NETS
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
  $net clearGuides
  incr cleared
}
set before [census]
puts "probe: guides cleared on $cleared nets, [ordered_count] ordered, [llength [misread_nets]] misread ([elapsed])"
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
set options {}
if {[info exists ::env(PROBE_NO_PA)]} { lappend options -no_pin_access }
detailed_route -output_drc $out/drc.rpt -drc_report_iter_step 1 -droute_end_iter $::env(PROBE_ITER) -verbose 1 {*}$options
puts "probe: router done ([elapsed])"
write_db $out/probe.odb

set after [census]
set kept [expr {[dict size $before] - [dict size $touched]}]
set moved_wires [rerouted $before $after $touched]
puts "probe: $kept kept nets, [llength $moved_wires] with a changed wire (first: [lrange $moved_wires 0 9])"
set bare 0
dict for {name entry} $after {
  if {[dict exists $touched $name] && $entry eq "none"} { incr bare }
}
puts "probe: $bare touched nets left without a wire"

# BAD INPUT
# The comparison must see one kept net whose wire was taken off behind its back.
set victim ""
dict for {name entry} $after {
  if {![dict exists $touched $name] && $entry ne "none" && [lindex $entry 0] > 0} { set victim $name; break }
}
odb::dbWire_destroy [[$block findNet $victim] getWire]
set seen [rerouted $before [census] $touched]
if {[lsearch -exact $seen $victim] >= 0 && [llength $seen] == [llength $moved_wires] + 1} {
  puts "probe: bad input seen ($victim)"
} else {
  puts "probe: bad input not seen"
  exit 1
}
