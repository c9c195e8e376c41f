# The top's own clock trunk, sourced by the clock-tree stage of a level that
# holds blocks.
#
# A block's clk pin is fed earlier than the top's registers by the block's
# own insertion delay, so that the block's boundary registers and the top's
# registers that face them are clocked together. The tree builder ignores
# set_clock_latency and balances a block only against its timing model's
# latest clock-tree path (the latest sink inside it, not its boundary
# registers), so the trunk is built here:
#
#   hold_block_clocks   before the tree: the blocks' clk pins are taken off.
#   build_block_trunk   after the tree: a chain of repeaters runs down the
#                       spine from the clock port with a tap buffer beside
#                       each block's clk pin. Delay buffers then go ahead of
#                       the register tree's root until every block's pin can
#                       be fed early enough, and ahead of each tap until each
#                       block's boundary registers are clocked with the top's
#                       registers that face them.
#
# The block's insertion delay is the mean late clock arrival at its boundary
# registers, written at the slow corner beside its timing view by the
# abstract stage (build/BLOCK/BLOCK_slow.latency, in ps).

proc trunk_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc trunk_center {obj} {
  set box [$obj getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc block_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(BLOCKS)} { lappend insts $inst }
  }
  return $insts
}

# Before the tree: the blocks' clock pins leave the clock net.
proc hold_block_clocks {} {
  set held {}
  foreach inst [block_insts] {
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "trunk: [$inst getName] has no connected clk pin"
    }
    lappend held [list $inst [$iterm getNet]]
    $iterm disconnect
  }
  puts "trunk: [llength $held] block clock pins held back"
  return $held
}

proc block_latency {master} {
  set file build/$master/${master}_slow.latency
  if {![file exists $file]} {
    error "trunk: $file is missing (written by the block's abstract stage)"
  }
  set fh [open $file]
  set value [string trim [read $fh]]
  close $fh
  if {![string is double -strict $value] || $value <= 0} {
    error "trunk: $file holds '$value', not a latency in ps"
  }
  return $value
}

# The top's registers that a block's pins reach through combinational cells
# only: those whose D a block output drives, and those whose Q feeds a block
# input. Clock, scan and test pins are left out.
proc trunk_is_flop {inst} {
  string match SDF* [[$inst getMaster] getName]
}

proc facing_registers {block_inst} {
  set found [dict create]
  foreach iterm [$block_inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {clk test_mode scan_en} || [string match scan_* $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set todo [list $net]
    set seen [dict create]
    set forward [$iterm isOutputSignal]
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      if {$forward} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          if {[[$inst getMaster] isBlock]} continue
          if {[trunk_is_flop $inst]} {
            if {[[$load getMTerm] getName] eq "D"} { dict set found [$inst getName] 1 }
            continue
          }
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
          }
        }
      } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[trunk_is_flop $inst]} { dict set found [$inst getName] 1; continue }
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend todo [$in getNet] }
        }
      }
    }
  }
  set pins {}
  foreach name [dict keys $found] { lappend pins [get_pins $name/CLK] }
  if {![llength $pins]} {
    error "trunk: no registers face [$block_inst getName]"
  }
  return $pins
}

proc trunk_mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  return [expr {$sum / [llength $pins]}]
}

proc trunk_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Inserts a buffer ahead of load_pins (all on one net) and returns the new
# buffer's instance name and the net it drives. insert_buffer may change the
# names it is given, so both are read back from the first load pin.
proc trunk_insert {cell net_name load_pins x y name} {
  if {![llength $load_pins]} { error "trunk: no load pins for $name" }
  insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $load_pins \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  set net [[sta::sta_to_db_pin [lindex $load_pins 0]] getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getMaster] ne [[ord::get_db] findMaster $cell]} {
    error "trunk: no $cell was inserted for $name"
  }
  return [list [[$driver getInst] getName] [$net getName]]
}

# gap of a block: how much later its pin may be fed than it is now
proc trunk_gaps {taps facing target} {
  set gaps [dict create]
  foreach tap $taps {
    set inst [lindex $tap 0]
    set name [$inst getName]
    set pin_arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set registers [trunk_mean_arrival [dict get $facing $name]]
    dict set gaps $name [expr {$registers - [dict get $target $name] - $pin_arrival}]
  }
  return $gaps
}

# After the tree. held is what hold_block_clocks returned; the register tree
# hangs on the same clock net.
proc build_block_trunk {held} {
  set block [ord::get_db_block]
  set trunk_cell $::env(CTS_ROOT_BUFFER)
  set tap_cell $::env(TRUNK_TAP_BUFFER)
  set delay_cell $::env(CTS_DELAY_BUFFER)
  set step_um $::env(TRUNK_STEP)
  set delay_step $::env(CTS_DELAY_STEP)

  set root [lindex $held 0 1]
  foreach pair $held {
    if {[lindex $pair 1] ne $root} { error "trunk: the blocks sit on more than one clock net" }
  }
  set root_name [$root getName]
  set port [$block findBTerm $root_name]
  if {$port eq "NULL"} { error "trunk: clock net $root_name has no port" }
  lassign [trunk_center [lindex [$port getBPins] 0]] port_x port_y

  # what the tree builder hung on the port's net: the register tree's root
  set tree_loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} { lappend tree_loads [trunk_sta_pin $iterm] }
  }
  if {![llength $tree_loads]} { error "trunk: the register tree has no root on $root_name" }

  # taps, one beside each block's clk pin, on the spine side
  set taps {}
  set placed {}
  set spine_x 0.0
  foreach pair $held {
    set inst [lindex $pair 0]
    set iterm [$inst findITerm clk]
    $iterm connect $root
    lassign [trunk_center $iterm] x y
    lassign [trunk_center $inst] cx cy
    set side [expr {$x > $cx ? 1 : -1}]
    set spine_x [expr {$spine_x + $x}]
    lappend placed [list $inst $iterm [expr {$x + $side * 4.0}] $y]
  }
  set spine_x [expr {$spine_x / [llength $held]}]
  estimate_parasitics -placement
  foreach item $placed {
    lassign $item inst iterm x y
    set name clktrunk_tap_[string map {/ _} [$inst getName]]
    set name [lindex [trunk_insert $tap_cell $root_name [list [trunk_sta_pin $iterm]] $x $y $name] 0]
    lappend taps [list $inst $name $y]
  }

  # repeaters down the spine: each drives the taps within half a step of it
  # and the next repeater
  set net $root_name
  set y [expr {$port_y - $step_um / 2.0}]
  set count 0
  set remaining $taps
  while {1} {
    set loads {}
    set south {}
    foreach tap $remaining {
      if {[lindex $tap 2] < $y + $step_um / 2.0} {
        lappend loads [get_pins [lindex $tap 1]/A]
        lappend south $tap
      }
    }
    if {![llength $loads]} break
    set net [lindex [trunk_insert $trunk_cell $net $loads $spine_x $y clktrunk_$count] 1]
    incr count
    set remaining $south
    set y [expr {$y - $step_um}]
  }
  puts "trunk: $count repeaters and [llength $taps] taps"

  estimate_parasitics -placement
  set facing [dict create]
  set target [dict create]
  foreach tap $taps {
    set inst [lindex $tap 0]
    dict set facing [$inst getName] [facing_registers $inst]
    dict set target [$inst getName] [block_latency [[$inst getMaster] getName]]
  }


  # The register tree's root stands in the middle of its sinks, far from the
  # clock port. Unrepeated, the 280 um wire between them was estimated at
  # twice its extracted capacitance, since it has few neighbours, and at FF
  # the launch clock read 48 ps later than extraction gave, which hid hold
  # misses in the fourth full pass. The wire is repeated every TRUNK_STEP um.
  set feed_pins {}
  foreach pin $tree_loads {
    lassign [trunk_center [sta::sta_to_db_pin $pin]] root_x root_y
    set length [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
    set feeds [expr {int($length / $step_um)}]
    set feed_loads [list $pin]
    for {set index $feeds} {$index >= 1} {incr index -1} {
      set share [expr {double($index) / ($feeds + 1)}]
      set x [expr {$port_x + $share * ($root_x - $port_x)}]
      set y [expr {$port_y + $share * ($root_y - $port_y)}]
      set name [lindex [trunk_insert $trunk_cell $root_name $feed_loads $x $y clkroot_feed_[llength $feed_pins]_$index] 0]
      set feed_loads [list [get_pins $name/A]]
    }
    lappend feed_pins {*}$feed_loads
    puts [format "trunk: %d repeaters on the %.0f um from the clock port to %s" $feeds $length [get_full_name $pin]]
  }
  set tree_loads $feed_pins
  estimate_parasitics -placement

  # the register tree goes later until no block needs feeding before its tap,
  # so that each tap's delay buffers can then centre its gap within half a step
  set root_delays 0
  set tree_net $root_name
  # beside the port, where the tree builder starts its own root chain
  set tree_x $port_x
  set tree_y [expr {$port_y - 5.0}]
  for {set round 0} {$round < 64} {incr round} {
    set gaps [trunk_gaps $taps $facing $target]
    set worst [tcl::mathfunc::min {*}[dict values $gaps]]
    puts [format "trunk: round %d, worst gap %.1f ps" $round $worst]
    if {$worst >= 0} break
    set add [expr {max(1, int(-$worst / $delay_step / 2))}]
    for {set i 0} {$i < $add} {incr i} {
      set loads [expr {$tree_net eq $root_name ? $tree_loads : [get_pins -of_objects [get_nets $tree_net] -filter "direction == input"]}]
      set tree_net [lindex [trunk_insert $trunk_cell $tree_net $loads $tree_x $tree_y clkroot_delay_$root_delays] 1]
      incr root_delays
    }
    estimate_parasitics -placement
  }
  puts "trunk: $root_delays delay buffers ahead of the register tree"

  # each tap goes later until its block's boundary registers meet the top's
  set tap_delays 0
  for {set round 0} {$round < 64} {incr round} {
    set gaps [trunk_gaps $taps $facing $target]
    set added 0
    foreach tap $taps {
      lassign $tap inst name y
      set gap [dict get $gaps [$inst getName]]
      if {$gap < $delay_step / 2.0} continue
      set add [expr {max(1, int($gap / $delay_step / 2))}]
      lassign [trunk_center [$block findInst $name]] x y
      for {set i 0} {$i < $add} {incr i} {
        set tap_pin [get_pins $name/A]
        trunk_insert $delay_cell [get_name [get_nets -of_objects $tap_pin]] [list $tap_pin] \
          $x $y clktrunk_delay_$tap_delays
        incr tap_delays
      }
      incr added
    }
    if {!$added} break
    estimate_parasitics -placement
  }
  puts "trunk: $tap_delays delay buffers ahead of the taps"

  set gaps [trunk_gaps $taps $facing $target]
  foreach tap $taps {
    set name [[lindex $tap 0] getName]
    puts [format "trunk: %s clk pin %.1f ps, boundary latency %.1f ps, %d facing registers at %.1f ps, gap %.1f ps" \
      $name [get_property [get_pins $name/clk] arrival_max_rise] [dict get $target $name] \
      [llength [dict get $facing $name]] [trunk_mean_arrival [dict get $facing $name]] [dict get $gaps $name]]
  }
  set worst [tcl::mathfunc::max {*}[lmap g [dict values $gaps] {expr {abs($g)}}]]
  if {$worst > $delay_step} {
    error "trunk: a block's boundary is [format %.1f $worst] ps off its facing registers"
  }
}

# After global routing: the trunk was balanced with placement estimates, in
# which every clock wire is an M5 wire. Each tap's gap is measured again with
# the global routes' parasitics, and its delay buffers are added to or taken
# off until the gap is within half a delay step, or no buffer is left to take.
proc trunk_remove_buffer {inst} {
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

# A delay buffer ahead of a tap, made in odb: insert_buffer crashed in the
# detailed placer's macro check (Opendp::pointOffMacro) after global routing.
proc trunk_add_delay {tap_inst cell name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "trunk: no cell $cell" }
  set input [$tap_inst findITerm A]
  set upstream [$input getNet]
  set buffer [odb::dbInst_create $block $master $name]
  lassign [$tap_inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $input connect $net
}

proc rebalance_block_trunk {estimate} {
  set block [ord::get_db_block]
  set delay_cell $::env(CTS_DELAY_BUFFER)
  set delay_step $::env(CTS_DELAY_STEP)
  set taps {}
  set facing [dict create]
  set target [dict create]
  foreach inst [block_insts] {
    set driver [[[$inst findITerm clk] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match clktrunk_tap* [[$driver getInst] getName]]} {
      error "trunk: [$inst getName] is not fed by a trunk tap"
    }
    lappend taps [list $inst [[$driver getInst] getName] 0]
    dict set facing [$inst getName] [facing_registers $inst]
    dict set target [$inst getName] [block_latency [[$inst getMaster] getName]]
  }
  set added 0
  set removed 0
  # A tap whose correction changes direction is left where it is: a buffer
  # on a net without a global route yet is estimated coarsely, and the first
  # trial swung some taps back and forth for all of its 32 rounds.
  set last [dict create]
  for {set round 0} {$round < 12} {incr round} {
    set gaps [trunk_gaps $taps $facing $target]
    puts [format "trunk: round %d after global route, gaps %s ps" $round \
      [join [lmap gap [dict values $gaps] {format %.1f $gap}] " "]]
    set changed 0
    foreach tap $taps {
      lassign $tap inst name
      set gap [dict get $gaps [$inst getName]]
      set tap_inst [$block findInst $name]
      set direction [expr {$gap > $delay_step / 2.0 ? 1 : ($gap < -$delay_step / 2.0 ? -1 : 0)}]
      if {$direction == 0} continue
      if {[dict exists $last $name] && [dict get $last $name] != $direction} continue
      dict set last $name $direction
      if {$direction > 0} {
        trunk_add_delay $tap_inst $delay_cell clktrunk_delay_grt_$added
        incr added
        incr changed
      } else {
        set feeder [[[$tap_inst findITerm A] getNet] getFirstOutput]
        if {$feeder eq "NULL"} continue
        set feeder_inst [$feeder getInst]
        if {![string match clktrunk_delay* [$feeder_inst getName]]} continue
        trunk_remove_buffer $feeder_inst
        incr removed
        incr changed
      }
    }
    if {!$changed} break
    estimate_parasitics $estimate
  }
  puts "trunk: after global route, $added delay buffers added and $removed taken off ahead of the taps"
  set gaps [trunk_gaps $taps $facing $target]
  foreach tap $taps {
    set name [[lindex $tap 0] getName]
    puts [format "trunk: %s clk pin %.1f ps, %d facing registers at %.1f ps, gap %.1f ps" \
      $name [get_property [get_pins $name/clk] arrival_max_rise] \
      [llength [dict get $facing $name]] [trunk_mean_arrival [dict get $facing $name]] [dict get $gaps $name]]
  }
}
