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
proc extract_keeping_wires {spef} {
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
  write_spef $spef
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
