# WIRE PIECES
# Segments, vias and patches of a wire, each with its layer, wire type and rule. A segment carries the
# extension of each end (-1 for the default), a via and a patch the point they sit on. The same pieces come
# out of the detailed router's encoding (one path for each piece) and of the ordered encoding that
# extraction leaves (paths with turns, junctions and terminal marks), except the patches, which the
# ordered encoding drops.
proc wire_pieces {wire} {
  set pieces {}
  set decoder [odb::dbWireDecoder]
  set here {}
  set extension -1
  set layer NULL
  set type ROUTED
  set rule NULL
  $decoder begin $wire
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
      set type [$decoder getWireType]
      set rule NULL
      set here {}
      set extension -1
    } elseif {$op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
              || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set type [$decoder getWireType]
      set rule NULL
      set here [$wire getCoord [$decoder getJunctionValue]]
      set extension -1
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y ext
      } else {
        lassign [$decoder getPoint] x y
        set ext -1
      }
      if {[llength $here] == 2 && $here ne [list $x $y]} {
        lappend pieces [list segment $layer $type $rule {*}$here $extension $x $y $ext]
      }
      set here [list $x $y]
      set extension $ext
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      # A via is kept without the layer it was entered from, which the ordered encoding may reverse, and
      # without a rule, which the router writes on the vias of a net with a non-default rule when it
      # writes that net back (439 kept clock nets in the ECO round of run m1, shapes unchanged).
      if {$op == $odb::dbWireDecoder_VIA} {
        lappend pieces [list via NULL $type NULL {*}$here [$decoder getVia]]
      } else {
        lappend pieces [list techvia NULL $type NULL {*}$here [$decoder getTechVia]]
      }
      set layer [$decoder getLayer]
      set extension -1
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # The decoder's rectangle has no Tcl form, so its four offsets are read from the wire's data.
      set index [$decoder getJunctionId]
      set offsets [lmap step {0 1 2 3} { $wire getData [expr {$index + $step}] }]
      lappend pieces [list rect $layer $type $rule {*}$here {*}$offsets]
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set rule [$decoder getRule]
    }
  }
  return $pieces
}

# A segment is the same whichever end comes first.
proc piece_key {piece} {
  if {[lindex $piece 0] ne "segment"} { return $piece }
  lassign [lrange $piece 4 end] x1 y1 e1 x2 y2 e2
  if {$x2 < $x1 || ($x2 == $x1 && $y2 < $y1)} {
    return [list {*}[lrange $piece 0 3] $x2 $y2 $e2 $x1 $y1 $e1]
  }
  return $piece
}

proc object_name {item} {
  if {$item eq "NULL" || ![string match _*_p_odb__* $item]} { return $item }
  if {[string match *dbTechLayerRule $item]} { return [[$item getNonDefaultRule] getName] }
  return [$item getName]
}

# WIRE CENSUS
# Segments, vias and a checksum of every signal net's pieces, by net name, whatever the encoding. Taken
# before and after the router, so that the stage can show that only the touched nets were routed again.
proc census {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      dict set result [$net getName] none
      continue
    }
    set segments 0
    set vias 0
    set keys {}
    foreach piece [wire_pieces $wire] {
      set kind [lindex $piece 0]
      if {$kind eq "segment"} {
        incr segments
      } elseif {$kind ne "rect"} {
        incr vias
      }
      lappend keys [join [lmap item [piece_key $piece] { object_name $item }]]
    }
    dict set result [$net getName] [list $segments $vias [format %08x [zlib crc32 [join [lsort $keys] ,]]]]
  }
  return $result
}

# Nets of the first census, other than the touched ones, whose wire differs in the second.
proc rerouted {before after touched} {
  set names {}
  dict for {name entry} $before {
    if {[dict exists $touched $name]} continue
    if {![dict exists $after $name] || [dict get $after $name] ne $entry} { lappend names $name }
  }
  return $names
}

# EXTRACTION WITH THE ROUTER'S WIRES
# Extraction rewrites every wire in ordered form, and the detailed router cannot take that form back. It
# drops the router's patches (169,424 on run m1's route database), and where a path turns into a point
# with an end extension (1,216 nets of m1) the router's reader does not end the segment at the turn, joins
# both legs into one diagonal and stops with DRT-1010. Each wire is therefore copied aside as the net's
# global wire before extraction and put back after it.
proc extract_keeping_wires {spef {corners {}}} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[$net getGlobalWire] ne "NULL"} { odb::dbWire_destroy [$net getGlobalWire] }
    set copy [odb::dbWire_create $net 1]
    $copy append [$net getWire]
  }
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 nominal
    set ::extraction_corner nominal
  }
  extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
  if {[llength $corners] == 0} {
    write_spef $spef
  } else {
    # The extraction's values are scaled to each corner as in WIRE PARASITICS BY CORNER (rc.tcl).
    # adjust_rc scales the values as extracted, not as last adjusted (a resistor of 40 ohms read 44.8 after
    # 1.12, then 35.7 after 1/1.12 and 35.2 after 0.88), so each corner takes its own factor.
    # The factor last set stays in force for the next extraction in the session: in run e5c the extraction
    # after routing came out at 1/0.88 of the nominal values after the fast corner's 0.88, and its slow
    # corner at 1.27 times nominal (setup read -0.608 ns). The factor is set back to 1 after the corners.
    foreach corner $corners {
      set scale [dict get $::corner_rc_scale $corner]
      adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
      write_spef [file rootname $spef]_$corner.spef
    }
    adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
  }
  set restored 0
  foreach net [$block getNets] {
    set copy [$net getGlobalWire]
    if {$copy eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    set wire [odb::dbWire_create $net]
    $wire append $copy
    odb::dbWire_destroy $copy
    $net setWireOrdered 0
    incr restored
  }
  puts "eco: $restored wires put back after extraction"
}

# HELD WIRES OVER CHANGED PINS
# Names the kept nets with a Metal1 or Metal2 shape, or a via with a pad on either, over a signal pin of one
# of the given cells (each pin's box grown by MARGIN database units). Pins are binned by 10 um, so each wire
# box is tested only against pins near it.
proc nets_over_pins {cells touched margin} {
  set bin 10000
  set boxes [dict create]
  set pins {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      lappend pins [$iterm getBBox]
    }
  }
  foreach box $pins {
    set grown [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] \
      [expr {[$box yMax] + $margin}]]
    lassign $grown x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} { dict lappend boxes "$bx,$by" $grown }
    }
  }
  set low {Metal1 Metal2}
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
    set hit 0
    foreach box [wire_boxes [$net getWire]] {
      lassign $box kind item
      if {$kind eq "layer"} {
        if {[lsearch -exact $low [$item getName]] < 0} continue
        lassign [lrange $box 2 end] x1 y1 x2 y2
      } else {
        if {[lsearch -exact $low [[$item getBottomLayer] getName]] < 0} continue
        lassign [lrange $box 2 3] x1 y1
        set x2 $x1
        set y2 $y1
      }
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin && !$hit} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin && !$hit} {incr by} {
          if {![dict exists $boxes "$bx,$by"]} continue
          foreach cell [dict get $boxes "$bx,$by"] {
            lassign $cell cx1 cy1 cx2 cy2
            if {$x1 <= $cx2 && $x2 >= $cx1 && $y1 <= $cy2 && $y2 >= $cy1} { set hit 1; break }
          }
        }
      }
      if {$hit} break
    }
    if {$hit} { lappend found [$net getName] }
  }
  return $found
}

# EXTRACTED TIMING BY CORNER
# Extracts the routed wires once, writes STEM_CORNER.spef for each loaded corner and reads each into its
# corner.
proc read_extracted {stem} {
  extract_keeping_wires $stem.spef $::flow_corners
  foreach corner $::flow_corners { read_spef -corner $corner ${stem}_$corner.spef }
}

# GUIDES
# Only nets without a wire are to be routed. Every net with a wire loses its guides, since track
# assignment lays wires for every net that has guides, also on top of a wire it keeps.
proc clear_kept_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    $net clearGuides
    incr count
  }
  return $count
}

# ANTENNA ROUND
proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
  return $names
}

# Nets of the diodes that the antenna repair added. Each is routed again whole, from the guides the repair's
# own global route gave it.
proc diode_nets {before} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      if {[llength [$net getGuides]] == 0} { error "eco: net [$net getName] of a new diode has no guides" }
      lappend names [$net getName]
    }
  }
  return [lsort -unique $names]
}

# DETAILED ROUTE
# Passes 0 to 4. On run m1 at four threads they took 18, 16, 12, 12 and 11 minutes after 18 minutes of
# pin access, and the last one took the markers from 1,666 to 1,613.
proc route_touched {report} {
  set ordered 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isWireOrdered]} { incr ordered }
  }
  if {$ordered > 0} { error "eco: $ordered nets with wires in ordered form before the router" }
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  detailed_route -output_drc $report -drc_report_iter_step 1 -droute_end_iter 4 -verbose 1
}

# HELD ROUTE
# The detailed router rips up and reroutes neighbours of the nets it is asked to route, whatever their
# wire type (run m3e: 1,503 kept nets changed). The touched nets are therefore routed in a scratch session
# read from a DEF, in which every other signal net is special and carries its wire as special wiring, so
# that the router sees it only as fixed shapes. Only the touched nets' new wires come back.
set ::eco_wires_file [file normalize [info script]]

# Rectangles of a wire, each as a layer or a via with its coordinates.
proc wire_boxes {wire} {
  set boxes {}
  foreach piece [wire_pieces $wire] {
    lassign $piece kind layer type rule
    switch $kind {
      segment {
        lassign [lrange $piece 4 end] x1 y1 e1 x2 y2 e2
        if {$rule ne "NULL"} { set width [$rule getWidth] } else { set width [$layer getWidth] }
        set half [expr {$width / 2}]
        if {$e1 < 0} { set e1 $half }
        if {$e2 < 0} { set e2 $half }
        if {$x1 > $x2 || $y1 > $y2} {
          lassign [list $x2 $y2 $e2 $x1 $y1 $e1] x1 y1 e1 x2 y2 e2
        }
        if {$y1 == $y2} {
          lappend boxes [list layer $layer [expr {$x1 - $e1}] [expr {$y1 - $half}] [expr {$x2 + $e2}] [expr {$y1 - $half + $width}]]
        } elseif {$x1 == $x2} {
          lappend boxes [list layer $layer [expr {$x1 - $half}] [expr {$y1 - $e1}] [expr {$x1 - $half + $width}] [expr {$y2 + $e2}]]
        } else {
          error "eco: diagonal segment in [[$wire getNet] getName]"
        }
      }
      via - techvia {
        lassign [lrange $piece 4 end] x y via
        lappend boxes [list $kind $via $x $y]
      }
      rect {
        lassign [lrange $piece 4 end] x y dx1 dy1 dx2 dy2
        lappend boxes [list layer $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]
      }
    }
  }
  return $boxes
}

# Every signal net that is not touched becomes special, its wire turned into special wiring. The router
# reads a special box as a path along its longer side with square ends, which needs an even width: a box
# that is odd both ways goes in as two boxes one unit narrower that overlap.
proc hold_kept_nets {touched} {
  set held 0
  set boxes 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      foreach box [wire_boxes $wire] {
        lassign $box kind item
        if {$kind ne "layer"} {
          odb::dbSBox_create $swire $item {*}[lrange $box 2 3] COREWIRE
          incr boxes
          continue
        }
        lassign [lrange $box 2 end] x1 y1 x2 y2
        if {($x2 - $x1) % 2 == 1 && ($y2 - $y1) % 2 == 1} {
          odb::dbSBox_create $swire $item $x1 $y1 [expr {$x2 - 1}] $y2 COREWIRE
          odb::dbSBox_create $swire $item [expr {$x1 + 1}] $y1 $x2 $y2 COREWIRE
          incr boxes 2
        } else {
          odb::dbSBox_create $swire $item $x1 $y1 $x2 $y2 COREWIRE
          incr boxes
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  return [list $held $boxes]
}

proc special_boxes {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] { incr count [llength [$swire getWires]] }
  }
  return $count
}

# The router writes back only the nets it routed, so the special wiring must be as it was.
proc check_special_boxes {expected} {
  set count [special_boxes]
  if {$count != $expected} { error "eco: $expected special boxes before the router, $count after" }
}

# The scratch session. It reads the DEF with the kit's LEFs, holds the kept nets, routes the touched
# ones from its own global route and writes its database for the main session to take their wires from.
proc held_session {folder lefs passes} {
  set start [clock seconds]
  foreach lef $lefs { read_lef $lef }
  read_def $folder/held.def
  puts "eco: scratch session read its DEF in [expr {[clock seconds] - $start}] s"
  set f [open $folder/touched.txt]
  set touched [dict create]
  foreach name [split [string trim [read $f]] "\n"] { dict set touched $name 1 }
  close $f

  set start [clock seconds]
  lassign [hold_kept_nets $touched] held boxes
  set fixed [special_boxes]
  puts "eco: scratch session holds $held nets as $boxes special boxes ([expr {[clock seconds] - $start}] s), $fixed special boxes in all"

  # The global router counts special wires as obstructions only on supply nets, so the held nets are
  # marked as ground while it runs and get their own type back before the detailed router. Without this
  # it saw none of the held wires (e16 on m8: Metal2 usage 17% in a corridor that held wires filled) and
  # sent the touched nets where the detailed router found no free track.
  set types [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set types [$net getName] [$net getSigType]
    $net setSigType GROUND
  }
  # No layer is derated. The route stage's adjustments keep room for wires that its global route only
  # estimates; here every other wire is held and counted, and the global router scales what the held
  # wires leave free. Where held wires fill a corridor, the free tracks are about those that the touched
  # nets' old wires left, and a derating of 35% would leave room there for about two thirds of the nets
  # that crossed it.
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
  set_global_routing_layer_adjustment Metal2 0.0
  set_global_routing_layer_adjustment Metal3 0.0
  set_global_routing_layer_adjustment Metal4 0.0
  set_global_routing_layer_adjustment Metal5 0.0
  global_route -allow_congestion -verbose
  set block [ord::get_db_block]
  dict for {name type} $types { [$block findNet $name] setSigType $type }
  puts "eco: scratch global route saw [dict size $types] held nets as obstructions"
  set start [clock seconds]
  detailed_route -output_drc $folder/held_drc.rpt -drc_report_iter_step 1 -droute_end_iter $passes -verbose 1
  puts "eco: scratch router [expr {[clock seconds] - $start}] s"

  check_special_boxes $fixed
  write_db $folder/held_routed.odb
}

# Pieces of a wire by name, comparable between databases.
proc wire_keys {wire} {
  return [lsort [lmap piece [wire_pieces $wire] { join [lmap item [piece_key $piece] { object_name $item }] }]]
}

# Copies a wire from another database, with its layers, vias and rules found again by name.
proc copy_wire {source target} {
  set block [$target getBlock]
  set tech [[$block getDataBase] getTech]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $source
  $encoder begin $target
  set junctions [dict create]
  for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
      set layer [$tech findLayer [[$decoder getLayer] getName]]
      set type [$decoder getWireType]
      set rule NULL
      if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
        $decoder next
        set name [[[$decoder getRule] getNonDefaultRule] getName]
        set rule [[$block findNonDefaultRule $name] getLayerRule $layer]
      }
      if {$op == $odb::dbWireDecoder_PATH} {
        if {$rule eq "NULL"} { $encoder newPath $layer $type } else { $encoder newPath $layer $type $rule }
      } else {
        set junction [dict get $junctions [$decoder getJunctionValue]]
        if {$rule eq "NULL"} { $encoder newPath $junction $type } else { $encoder newPath $junction $type $rule }
      }
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y ext
      dict set junctions [$decoder getJunctionId] [$encoder addPoint $x $y $ext]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set via [$block findVia [[$decoder getVia] getName]]
      if {$via eq "NULL"} { error "eco: via [[$decoder getVia] getName] not in the database" }
      dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$tech findVia [[$decoder getTechVia] getName]]
      dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      $encoder addRect {*}[lmap step {0 1 2 3} { $source getData [expr {$index + $step}] }]
    } else {
      error "eco: wire opcode $op of [[$source getNet] getName] not copied"
    }
  }
  $encoder end
}

# Nets named by the markers of a router's report.
proc report_nets {file} {
  set f [open $file]
  set text [read $f]
  close $f
  set names [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names $name 1
  }
  return [dict keys $names]
}

proc scratch_route {touched folder passes} {
  set f [open $folder/touched.txt w]
  puts $f [join [dict keys $touched] "\n"]
  close $f
  write_def $folder/held.def
  set lefs [list $::env(PLATFORM)/lef/sg13g2_tech.lef $::env(PLATFORM)/lef/sg13g2_stdcell.lef]
  foreach master $::macro_masters { lappend lefs $::env(SRAM_VIEWS)/lef/$master.lef }
  set f [open $folder/held.tcl w]
  puts $f [list source $::eco_wires_file]
  puts $f [list held_session $folder $lefs $passes]
  close $f
  set start [clock seconds]
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit -threads $::env(THREADS) \
                -log $folder/held.log $folder/held.tcl > /dev/null 2>@1} message]} {
    error "eco: scratch session stopped, see $folder/held.log: $message"
  }
  puts "eco: scratch session [expr {[clock seconds] - $start}] s"
}

# Routes the touched nets in a scratch session and brings their wires back. A held wire that lies on the
# only access to a touched pin (a resized cell's new pin under a Metal2 wire) leaves a short that the
# router cannot mend, since it may not move that wire. Each net named by a marker of the scratch router,
# kept or touched, is therefore routed again in one more scratch round, with every other wire held, the
# new ones included, at most three rounds in all. Returns the touched nets, those kept nets added.
proc route_held {touched folder passes} {
  file mkdir $folder
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  set block [ord::get_db_block]
  set routing $touched
  for {set round 1} {1} {incr round} {
    scratch_route $routing $folder $passes
    file copy -force $folder/held_drc.rpt $folder/held_drc_$round.rpt
    file copy -force $folder/held.log $folder/held_$round.log
    copy_routed $routing $folder/held_routed.odb
    set marked [dict create]
    set kept 0
    foreach name [report_nets $folder/held_drc.rpt] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set marked $name 1
      if {![dict exists $touched $name]} { incr kept }
    }
    puts "eco: scratch round $round routed [dict size $routing] nets, [dict size $marked] nets with markers, $kept of them kept"
    if {[dict size $marked] == 0 || $round == 3} break
    dict for {name value} $marked {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      dict set touched $name 1
    }
    set routing $marked
  }
  return $touched
}

# Copies the wires of the routed nets from the scratch session's database.
proc copy_routed {routing file} {
  set scratch [odb::dbDatabase_create]
  odb::read_db $scratch $file
  set source_block [[$scratch getChip] getBlock]
  set block [ord::get_db_block]
  set copied 0
  set bare {}
  foreach name [dict keys $routing] {
    set net [$block findNet $name]
    set source [[$source_block findNet $name] getWire]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {$source eq "NULL"} {
      if {[$net getITermCount] + [$net getBTermCount] > 1} { lappend bare $name }
      continue
    }
    set wire [odb::dbWire_create $net]
    copy_wire $source $wire
    if {[wire_keys $wire] ne [wire_keys $source]} { error "eco: wire of $name differs from the scratch session's" }
    incr copied
  }
  odb::dbDatabase_destroy $scratch
  puts "eco: $copied wires copied from the scratch session, [llength $bare] routed nets without a wire (first: [lrange $bare 0 4])"
  if {[llength $bare] > 0} { error "eco: [llength $bare] routed nets left without a wire" }
}
