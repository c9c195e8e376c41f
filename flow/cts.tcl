# Clock tree, with the SRAMs on the register tree and the clock gates' branches balanced
source flow/load.tcl
load_database $build/5_place.odb

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# The tree builder puts SRAMs on a macro tree of their own, clocked well
# apart from the registers that talk to them. Their clock pins are taken off
# here and hung on the register tree once it is built.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $::env(MACROS)} continue
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks [list $inst $pin [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins held back"

# A level with blocks feeds their clock pins from its own trunk.
if {$::env(BLOCKS) ne ""} {
  source flow/trunk.tcl
  set held_blocks [hold_block_clocks]
}

# A clock gate whose registers lie far apart gets a twin for the far half.
# Placement spread the registers of one gate in row 2's result buffer over
# 200 um of the spine, and the branch below the gate reached 240 ps of clock
# slew at TT in the fourth full pass. The twin shares the gate's inputs, so
# both halves see the same enable. A level turns this on with CTS_GATE_SPAN,
# in um.
proc split_clock_gate {gate span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] < 2} { return 0 }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {max($width, $height) <= $span} { return 0 }
  set axis [expr {$height > $width ? 1 : 0}]
  set order [lsort -integer -index 1 [lmap iterm $loads x $xs y $ys {list $iterm [expr {$axis ? $y : $x}]}]]
  set half [expr {[llength $order] / 2}]
  set twin_loads [lmap item [lrange $order $half end] {lindex $item 0}]
  set own_loads [lmap item [lrange $order 0 [expr {$half - 1}]] {lindex $item 0}]

  set twin [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_twin"]
  set twin_net [odb::dbNet_create $block "[$gated getName]_twin"]
  $twin_net setSigType CLOCK
  foreach iterm [$gate getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    set name [[$iterm getMTerm] getName]
    if {$name eq "GCLK"} {
      [$twin findITerm GCLK] connect $twin_net
    } else {
      [$twin findITerm $name] connect $net
    }
  }
  foreach iterm $twin_loads {
    $iterm disconnect
    $iterm connect $twin_net
  }
  foreach pair [list [list $gate $own_loads] [list $twin $twin_loads]] {
    lassign $pair inst group
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $inst setLocation [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]
    $inst setPlacementStatus PLACED
  }
  return 1
}

if {$::env(CTS_GATE_SPAN) ne ""} {
  set twins 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr twins [split_clock_gate $inst $::env(CTS_GATE_SPAN)]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  puts "cts: $twins clock gates split, whose registers spread over $::env(CTS_GATE_SPAN) um"
}

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  {*}$::env(CTS_ARGS)

# The net above every buffer of the tree (root, delay and leaf buffers).
proc tree_root {net} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return $net }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  error "cts: clock buffers nest deeper than 256 levels above [$net getName]"
}

proc distance {iterm inst_b} {
  set box_a [$iterm getBBox]
  set box_b [$inst_b getBBox]
  set dx [expr {([$box_a xMin] + [$box_a xMax] - [$box_b xMin] - [$box_b xMax]) / 2}]
  set dy [expr {([$box_a yMin] + [$box_a yMax] - [$box_b yMin] - [$box_b yMax]) / 2}]
  return [expr {abs($dx) + abs($dy)}]
}

# A macro's clock pin loads like 40 or more registers (25 fF), and the bank
# SRAMs' pins lie at their far end from the registers, 90 um from the
# nearest leaf. Hung on a register leaf, such a pin took that leaf's registers
# to 94 ps of clock slew and itself to 265 ps, and the leaf buffer that drove
# the long wire was the tile's worst point of supply drop. Each macro gets a
# clock buffer of its own beside its clock pins, fed from the net above the
# register leaf nearest to them, so that it is clocked one buffer below the
# same branch as the registers around it.
proc nearest_leaf {iterm root} {
  set best ""
  set best_distance 0
  foreach buffer [[ord::get_db_block] getInsts] {
    if {![string match clkbuf* [$buffer getName]]} continue
    set leaf [[$buffer findITerm Y] getNet]
    if {$leaf eq "NULL"} continue
    set drives_flops 0
    foreach load [$leaf getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]]} { set drives_flops 1; break }
    }
    if {!$drives_flops} continue
    if {[tree_root $leaf] ne $root} continue
    set gap [distance $iterm $buffer]
    if {$best eq "" || $gap < $best_distance} {
      set best $buffer
      set best_distance $gap
    }
  }
  return $best
}

# A point one micron outside the macro edge nearest to the pin.
proc beside_pin {iterm inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pin [$iterm getBBox]
  set box [$inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set gaps [dict create \
    east [expr {[$box xMax] - $x}] west [expr {$x - [$box xMin]}] \
    north [expr {[$box yMax] - $y}] south [expr {$y - [$box yMin]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  switch $side {
    east  { set x [expr {[$box xMax] + $dbu}] }
    west  { set x [expr {[$box xMin] - 2 * $dbu}] }
    north { set y [expr {[$box yMax] + $dbu}] }
    south { set y [expr {[$box yMin] - 2 * $dbu}] }
  }
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set macro_insts [dict create]
foreach triple $macro_clocks {
  lassign $triple inst pin root
  dict lappend macro_insts $inst [list $pin $root]
}
set macro_buffer_count 0
dict for {inst pins} $macro_insts {
  set roots [lsort -unique [lmap p $pins {lindex $p 1}]]
  if {[llength $roots] != 1} {
    error "cts: the clock pins of [$inst getName] come from [llength $roots] nets"
  }
  set root [lindex $roots 0]
  set first [$inst findITerm [lindex $pins 0 0]]
  set leaf_buffer [nearest_leaf $first $root]
  if {$leaf_buffer eq ""} {
    error "cts: no register leaf of [$root getName] for [$inst getName]"
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  set iterms {}
  foreach p $pins {
    set iterm [$inst findITerm [lindex $p 0]]
    $iterm connect $feed
    lappend iterms $iterm
  }
  # the new pins in STA's terms, found among the feed net's pins
  set feed_net [get_nets -of_objects [get_pins [$leaf_buffer getName]/A]]
  set load_pins {}
  foreach sta_pin [get_pins -of_objects $feed_net] {
    if {[sta::sta_to_db_pin $sta_pin] in $iterms} { lappend load_pins $sta_pin }
  }
  if {[llength $load_pins] != [llength $iterms]} {
    error "cts: found [llength $load_pins] of the [llength $iterms] clock pins of [$inst getName] on [$feed getName]"
  }
  set name clkmacro_$macro_buffer_count
  insert_buffer -buffer_cell $::env(MACRO_CLOCK_BUFFER) -net $feed_net \
    -load_pins $load_pins -location [beside_pin $first $inst] \
    -buffer_name $name -net_name ${name}_net
  incr macro_buffer_count
  puts "cts: [$inst getName] [lmap p $pins {lindex $p 0}] clocked by $name from [$feed getName], above [$leaf_buffer getName]"
}

# Port delays now count from the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# The tree builder balances the clock gates' branches against the free
# registers only coarsely: at the first tile run the gated registers were
# clocked 150 ps early, which took over 4,000 hold buffers. Each gate gets
# delay buffers ahead of its clock pin until its registers' mean late
# arrival is within half a buffer of the free registers' mean.
proc clock_gate_of {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 256} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return $inst }
    if {![string match BUF* $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc mean_late_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set free_pins [dict create]
set gated_pins [dict create]
set gate_clock_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match ICG* $master]} {
    dict set gate_clock_pins [$iterm getInst] $pin
    continue
  }
  if {![string match SDF* $master]} continue
  set gate [clock_gate_of $iterm]
  if {$gate eq ""} {
    dict lappend free_pins [tree_root [$iterm getNet]] $pin
  } else {
    dict lappend gated_pins $gate $pin
  }
}

set delay_buffer $::env(CTS_DELAY_BUFFER)
set delay_count 0
proc free_target {gate} {
  set root [tree_root [[$gate findITerm CLK] getNet]]
  if {![dict exists $::free_pins $root]} {
    error "cts: no free registers share the tree of [$gate getName]"
  }
  return [mean_late_arrival [dict get $::free_pins $root]]
}

proc report_branches {label} {
  dict for {root pins} $::free_pins {
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    puts [format "cts: %s, free registers of %s: %d, mean %.1f ps, %.1f to %.1f ps" $label \
      [$root getName] [llength $pins] [mean_late_arrival $pins] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
  set gaps {}
  dict for {gate pins} $::gated_pins {
    set gap [expr {[mean_late_arrival $pins] - [free_target $gate]}]
    lappend gaps $gap
    puts [format "cts: %s, gate %s, %d registers, %+.1f ps against the free registers" $label \
      [$gate getName] [llength $pins] $gap]
  }
  set gaps [lsort -real $gaps]
  puts [format "cts: %s, %d gated branches from %+.1f to %+.1f ps, median %+.1f ps" $label \
    [llength $gaps] [lindex $gaps 0] [lindex $gaps end] [lindex $gaps [expr {[llength $gaps] / 2}]]]
}
report_branches "after the tree"

# The tree builder hangs the clock gates on a tree of their own and delays
# that tree as a whole with a chain of delay buffers, counting too little for
# each gate's own delay and its branch below: in the fourth full pass a gate's
# registers came out up to 160 ps after the free ones. While the latest gate
# is late, the delay buffer nearest above it is taken out of its path; the
# gates that this leaves early then get delay buffers of their own below.
# A level turns this on with CTS_LATE_GATES = bypass.
proc bypass_buffer {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc delay_buffers_above {gate} {
  set found {}
  set net [[$gate findITerm CLK] getNet]
  for {set depth 0} {$depth < 256} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    if {[string match *delaybuf_* [$inst getName]]} { lappend found [$inst getName] }
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

# Each round takes out, for the late gates from the latest down, the nearest
# delay buffer above them, if every gate below that buffer is late too; the
# latest gate's buffer goes in any case.
if {$::env(CTS_LATE_GATES) eq "bypass"} {
  set bypassed 0
  set half_step [expr {$::env(CTS_DELAY_STEP) / 2.0}]
  for {set round 0} {$round < 64} {incr round} {
    set gaps [dict create]
    set below [dict create]
    dict for {gate pins} $gated_pins {
      dict set gaps $gate [expr {[mean_late_arrival $pins] - [free_target $gate]}]
      foreach name [delay_buffers_above $gate] { dict lappend below $name $gate }
    }
    set order [lsort -real -decreasing -stride 2 -index 1 $gaps]
    set taken {}
    set touched [dict create]
    foreach {gate gap} $order {
      if {$gap < $half_step} break
      if {[dict exists $touched $gate]} continue
      set path [delay_buffers_above $gate]
      if {![llength $path]} {
        puts [format "cts: %s stays %.1f ps late, with no delay buffer above it" [$gate getName] $gap]
        continue
      }
      set name [lindex $path 0]
      set all_late 1
      foreach other [dict get $below $name] {
        if {[dict get $gaps $other] < $half_step || [dict exists $touched $other]} { set all_late 0 }
      }
      if {!$all_late && [llength $taken]} continue
      foreach other [dict get $below $name] { dict set touched $other 1 }
      lappend taken $name
    }
    if {![llength $taken]} break
    set block [ord::get_db_block]
    foreach name $taken { bypass_buffer [$block findInst $name] }
    incr bypassed [llength $taken]
    estimate_parasitics -placement
  }
  puts "cts: $bypassed delay buffers of the tree builder taken out above late clock gates"
}

for {set round 0} {$round < 12} {incr round} {
  set added 0
  dict for {gate pins} $gated_pins {
    set gap [expr {[free_target $gate] - [mean_late_arrival $pins]}]
    if {$gap < $::env(CTS_DELAY_STEP) / 2.0} continue
    set clock_pin [dict get $gate_clock_pins $gate]
    lassign [$gate getLocation] x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $delay_buffer -net [get_nets -of_objects $clock_pin] \
      -load_pins $clock_pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkdelay_$delay_count -net_name clkdelay_net_$delay_count
    incr delay_count
    incr added
  }
  if {!$added} break
  estimate_parasitics -placement
}
puts "cts: $delay_count delay buffers ahead of [dict size $gated_pins] clock gates"
report_branches "balanced"

if {$::env(BLOCKS) ne ""} {
  build_block_trunk $held_blocks
  estimate_parasitics -placement
}

report_clock_skew
report_clock_latency
write_db $build/6_1_tree.odb
