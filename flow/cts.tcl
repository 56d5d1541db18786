set build $::env(BUILD)
read_db $build/placed.odb
source $::env(FLOW)/liberty.tcl
source $::env(FLOW)/rc.tcl
source $::env(FLOW)/timing.tcl
source $::env(FLOW)/tree_groups.tcl

# CLOCK GATES BY REGION
# A gate whose registers spread over the die gives its branch up to 1.4 ns of wire and levels, more than the
# tree can balance without delay. Such a gate's registers are halved along the longer side of their box until
# every group fits 200 um and holds at most 48 registers (eight leaves of six on the gate's output). A group
# of fewer than 24 registers is not split. Each group gets its own copy of the gate on the same
# enable, scan enable and clock, placed at the group's centroid. A gate kept whole is moved to its
# registers' centroid too.
proc register_groups {loads} {
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $loads]
  if {$count < 24 || ($count <= 48 && max($width, $height) <= 200000)} { return [list $loads] }
  set keyed {}
  foreach load $loads x $xs y $ys { lappend keyed [list [expr {$width >= $height ? $x : $y}] $load] }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] { lappend sorted [lindex $entry 1] }
  set half [expr {$count / 2}]
  return [concat [register_groups [lrange $sorted 0 [expr {$half - 1}]]] [register_groups [lrange $sorted $half end]]]
}
set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} { lappend gates $inst }
}
set clones 0
foreach gate $gates {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  set groups [register_groups $loads]
  place_at_centroid $gate [lindex $groups 0]
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block [$gate getMaster] clkgate_clone_$clones]
    foreach pin {GATE SCE CLK} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block clkgate_clone_${clones}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach load $group {
      $load disconnect
      $load connect $net
    }
    place_at_centroid $clone $group
    incr clones
  }
}
puts "cts: [llength $gates] clock gates, $clones copies added"
detailed_placement

# The enables and scan enables of the copied gates now reach across their registers' region.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# FANOUT TREES
# Electrical repair meets the fanout limit of 8 by chaining its smallest buffer: in run m3 each of the
# scheduler's choice registers drove its 230 loads through nine to thirteen levels of sg13g2_buf_1 (3.5 ns,
# the worst setup path in s5). A net whose buffer tree is deeper than needed is rebuilt: the loads are
# halved along the longer side of their box down to groups of eight within 100 um, each group gets a buffer
# at its centre, and the buffers are grouped by count until the driver has eight loads at most, with one
# strong buffer beside the driver where the tree spans more than 200 um. SRAM input and port buffers stay
# as loads.
proc tree_buffer {inst} {
  expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sram_in_* [$inst getName]]
    && ![regexp {^(input|output)[0-9]} [$inst getName]]}
}
proc tree_of {net buffers_name loads_name} {
  upvar $buffers_name buffers $loads_name loads
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[tree_buffer $inst]} {
      lappend buffers [$inst getName]
      tree_of [[$inst findITerm X] getNet] buffers loads
    } else {
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
proc tree_depth {net} {
  set depth 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[tree_buffer $inst]} {
      set depth [expr {max($depth, 1 + [tree_depth [[$inst findITerm X] getNet]])}]
    }
  }
  return $depth
}
proc centre {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}] \
    [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]]
}
set deep {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![tree_buffer [$iterm getInst]] && [tree_depth $net] >= 3} { lappend deep $iterm }
  }
}
set rebuilt 0
set tree_buffers 0
foreach output $deep {
  set driver [$output getInst]
  set net [$output getNet]
  set depth [tree_depth $net]
  set buffers {}
  set loads {}
  tree_of $net buffers loads
  set needed [expr {int(ceil(log([llength $loads]) / log(8)))}]
  if {[llength $loads] <= 8 || $depth <= $needed + 1} continue
  remove_buffers {*}$buffers
  set net_name [[$output getNet] getName]
  set level [get_pins -of_objects [sta::find_net $net_name] -filter "direction==input"]
  set cell sg13g2_buf_4
  set span [expr {100 * [$block getDefUnits]}]
  while {[llength $level] > 8} {
    set next {}
    foreach group [load_groups $level 8 $span] {
      set name tree_${rebuilt}_$tree_buffers
      set buffer [insert_buffer -buffer_cell $cell -net [sta::find_net $net_name] -load_pins $group \
        -location [lrange [centre $group] 0 1] -buffer_name $name -net_name $name]
      lappend next [get_pins -of_objects $buffer -filter "direction==input"]
      incr tree_buffers
    }
    set level $next
    set span 0
    set cell [expr {$cell eq "sg13g2_buf_4" ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
  }
  if {[lindex [centre $level] 2] > 200} {
    set name tree_${rebuilt}_$tree_buffers
    insert_buffer -buffer_cell sg13g2_buf_16 -net [sta::find_net $net_name] -load_pins $level \
      -buffer_name $name -net_name $name -location [list [expr {[[$driver getBBox] xMin] / double([$block getDefUnits])}] \
      [expr {[[$driver getBBox] yMin] / double([$block getDefUnits])}]]
    incr tree_buffers
  }
  incr rebuilt
}
puts "cts: $rebuilt fanout trees rebuilt with $tree_buffers buffers"
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# CLOCK TREE
# Liberty allows a fanout of 8 on every pin, clock buffers too. Leaves take six sinks everywhere, so that the
# leaves around the suspend decision keep two free places for the minimum-fragment change (DR-14) without a
# region of their own. The SRAM clock pins stay on the tree and are balanced with the registers.
repair_clock_inverters
clock_tree_synthesis \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 \
  -sink_clustering_enable \
  -sink_clustering_size 6 \
  -sink_clustering_max_diameter 50 \
  -distance_between_buffers 300 \
  -dont_use_dummy_load \
  -repair_clock_nets

# FANOUT OF THE TREE
# The builder clusters the registers of a gated branch into leaves of six, but where a gated branch's
# registers lie within one buffer distance it drives all its leaves from one buffer (c2: 32 pins on the
# root buffer of the ICV register's gate). Such a net is split into groups of at most eight loads by
# halving the loads along the longer side of their box, with one buffer for each group. Every load of
# the net then sits one buffer deeper, so the branch stays balanced within itself.
set split 0
foreach net [get_nets -hierarchical clknet_*] {
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if {[llength $loads] <= 8} continue
  foreach group [load_groups $loads] {
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $group \
      -buffer_name clksplit_$split -net_name clksplit_$split
    incr split
  }
}
puts "cts: $split buffers split clock nets of more than eight loads"
estimate_parasitics -placement
detailed_placement

# FAR SINKS
# The builder clusters a gated branch's registers by distance alone, so a leaf can take a register from
# the far side of an SRAM. In run m3 clkbuf_2_1__f_clkgate_clone_93 sat in the lane and clocked a register
# 246 um away below the SA store, and that pin reached 251 ps of slew at typical in s5 (limit 150). Register
# and SRAM sinks more than 100 um from their leaf buffer get a buffer of their own group at their centroid,
# the groups at most eight sinks within 100 um. Up to run m4 the groups were made by count alone, and one
# buffer clocked sinks up to 1,174 um apart (clkfar_14061648); the six clock pins over 150 ps in s6 were
# all behind such buffers.
set far_buffers 0
foreach net [get_nets -hierarchical clknet_*] {
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  if {$driver eq ""} continue
  lassign [[[sta::sta_to_db_pin $driver] getInst] getLocation] driver_x driver_y
  set far {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set sink [[sta::sta_to_db_pin $pin] getInst]
    if {[regexp {^sg13g2_(buf|slgcp)_} [[$sink getMaster] getName]]} continue
    lassign [$sink getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 100 * [$block getDefUnits]} { lappend far $pin }
  }
  if {[llength $far] == 0} continue
  foreach group [load_groups $far 8 [expr {100 * [$block getDefUnits]}]] {
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -net $net -load_pins $group \
      -buffer_name clkfar_$far_buffers -net_name clkfar_$far_buffers]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    set iterms {}
    foreach pin $group { lappend iterms [sta::sta_to_db_pin $pin] }
    place_at_centroid $buffer $iterms
    incr far_buffers
  }
}
puts "cts: $far_buffers buffers for sinks far from their leaf"

# LEAVES AT THE SUSPEND DECISION
# Clock buffers within 50 um of the suspend decision keep two free places for the minimum-fragment change.
# One that drives more than six sinks has its loads halved between two new buffers.
set decision {}
foreach net [$block getNets] {
  if {![regexp {^u_sched\.(suspend_ok|suspended)\\?\[} [$net getName]]} continue
  foreach iterm [$net getITerms] { lappend decision [$iterm getInst] }
}
proc near_decision {inst decision} {
  set reach [expr {50 * [[ord::get_db_block] getDefUnits]}]
  set box [$inst getBBox]
  foreach cell $decision {
    set other [$cell getBBox]
    set dx [expr {max(0, max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax]))}]
    set dy [expr {max(0, max([$other yMin] - [$box yMax], [$box yMin] - [$other yMax]))}]
    if {hypot($dx, $dy) <= $reach} { return 1 }
  }
  return 0
}
set suspend_splits 0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || ![near_decision $inst $decision]} continue
  set net [[$inst findITerm X] getNet]
  set loads [get_pins -of_objects [sta::find_net [$net getName]] -filter "direction==input"]
  if {[llength $loads] <= 6} continue
  foreach group [load_groups $loads 6] {
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -net [sta::find_net [$net getName]] \
      -load_pins $group -buffer_name clkbuf_suspend_$suspend_splits -net_name clkbuf_suspend_${suspend_splits}_net]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    incr suspend_splits
  }
}
puts "cts: $suspend_splits buffers split leaves at the suspend decision"
detailed_placement

# GATES AT THEIR BRANCH ROOTS
# The builder puts each gated branch's root buffer on its gate, and where the rows are full the legalizer
# then moves the buffer up to 150 um away (g1: 145 um behind clkgate_clone_54). The gate follows its root
# buffer, so that the tree buffer rather than the gate's weak output drives the distance.
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      $gate setLocation $x $y
    }
  }
}
detailed_placement

# PROPAGATED CLOCKS
# The port budgets move from the ideal edge to the mean register arrival once the tree is there.
set ::clock_tree_built 1
source $::env(FLOW)/timing.tcl
estimate_parasitics -placement

# FREE REGISTERS AGAINST GATED ONES
# The builder leaves the gate's own delay (0.2 to 0.3 ns at slow) out when it balances the free registers
# against the gated branches, so the free registers come out early. Buffers go in front of their tree's
# root, one at a time, until the middle of their arrivals is within half a buffer of the gated registers'.
proc free_registers {} {
  set block [ord::get_db_block]
  set free {}
  set nets [list [[[$block findInst clkbuf_regs_0_core_clk] findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        dict set free [$iterm getId] 1
      }
    }
  }
  return $free
}
proc arrival_middles {free} {
  set ranges [dict create free {} gated {}]
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set kind [expr {[dict exists $free [[sta::sta_to_db_pin $pin] getId]] ? "free" : "gated"}]
    dict lappend ranges $kind [get_property $pin arrival_max_rise]
  }
  set middles {}
  foreach kind {free gated} {
    set arrivals [dict get $ranges $kind]
    lappend middles [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2}]
  }
  return $middles
}
set free [free_registers]
set step 0.12
set aligned 0
for {set count 0} {$count < 8} {incr count} {
  lassign [arrival_middles $free] free_middle gated_middle
  puts [format "cts: free registers' middle %.3f ns, gated %.3f ns" $free_middle $gated_middle]
  if {$count} { set step [expr {max(0.05, $free_middle - $last_middle)}] }
  if {$gated_middle - $free_middle < $step / 2} break
  set last_middle $free_middle
  set root [[$block findInst clkbuf_regs_0_core_clk] findITerm A]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [[$root getNet] getName]] \
    -load_pins [get_pins clkbuf_regs_0_core_clk/A] -buffer_name clkalign_$count -net_name clkalign_$count
  estimate_parasitics -placement
  incr aligned
}
puts "cts: $aligned buffers ahead of the free registers"
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 3

# TIMING REPAIR
# Setup first, then hold at both corners. The hold margin leaves room for the routed parasitics.
repair_timing -setup -setup_margin 0.05 -max_utilization 80
repair_timing -hold -hold_margin 0.05 -max_utilization 80
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $build/cts.odb
