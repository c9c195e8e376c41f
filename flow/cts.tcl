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

# Each macro's clock pin goes onto the leaf net of its own clock's tree whose
# buffer is nearest, so it is clocked with the registers around it.
foreach pair $macro_clocks {
  lassign $pair inst pin root
  set best ""
  set best_distance 0
  foreach buffer [$block getInsts] {
    if {![string match clkbuf* [$buffer getName]]} continue
    set output [$buffer findITerm Y]
    set leaf [$output getNet]
    if {$leaf eq "NULL"} continue
    set drives_flops 0
    foreach load [$leaf getITerms] {
      if {[string match SDF* [[[$load getInst] getMaster] getName]]} { set drives_flops 1; break }
    }
    if {!$drives_flops} continue
    if {[tree_root $leaf] ne $root} continue
    set gap [distance [$inst findITerm $pin] $buffer]
    if {$best eq "" || $gap < $best_distance} {
      set best $leaf
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    set best $root
  }
  [$inst findITerm $pin] connect $best
  puts "cts: [$inst getName]/$pin clocked from [$best getName]"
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
dict for {gate pins} $gated_pins {
  puts [format "cts: %s registers %d, mean late arrival %.1f ps, free registers %.1f ps" \
    [$gate getName] [llength $pins] [mean_late_arrival $pins] [free_target $gate]]
}

if {$::env(BLOCKS) ne ""} {
  build_block_trunk $held_blocks
  estimate_parasitics -placement
}

report_clock_skew
report_clock_latency
write_db $build/6_1_tree.odb
