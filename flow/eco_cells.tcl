# Cell ECO on the routed database: clock leaves, slew, setup swaps and hold
# delay cells, with one incremental global route and one detailed route.
#
# The fifth full pass ended with these faults after the threshold swaps of
# flow/eco.tcl:
# - 20 register clock pins over 60 ps of clock slew at TT: 12 under the twin
#   clock gates of u_row_2's result buffer, whose leaf buffers the tree
#   builder had put 123 um from their registers, and 8 at the far ends of
#   long leaf branches;
# - the twin gates' test-enable pins (SE) at the end of a 130 um net, over
#   the 320 ps slew limit;
# - hold -6.4 ps at FF on 58 endpoints, mostly the write bus from u_north
#   into u_row_0, whose gated launch branch runs about 50 ps ahead of the
#   free registers at FF;
# - one scan output 7.2 ps short of its func budget at SS, which the flow's
#   session read at +0.1 ps.
#
# A detailed route in a new session routes every net again (about 85
# minutes at the top), so every edit is planned from the extracted
# parasitics before the first one is made, and one route follows them all.
# - A clock buffer whose registers read over ECO_CLOCK_SLEW ps at the slow
#   corner and that stands over ECO_CLOCK_REACH um from their centre moves
#   there, with the tree builder's dummy loads on its net.
# - Other registers over ECO_CLOCK_SLEW_PIN ps get a clock buffer
#   (ECO_CLOCK_BUFFER) at their centre.
# - Signal pins over ECO_SLEW_LIMIT ps get a buffer (ECO_SLEW_BUFFER) at
#   their centre, driving them alone. A clock buffer whose input is over
#   that limit moves along its wire, with delay buffers in its old place.
# - Cells on paths under ECO_SETUP_MARGIN ps at the slow corner go to a
#   faster flavour.
# - Each endpoint under ECO_CELL_HOLD_MARGIN ps of hold at either corner
#   gets one delay cell at its pin. A moved leaf buffer makes its registers'
#   clock earlier by about the delay of the long wire it leaves; the hold
#   need of every endpoint that those registers launch grows by that much,
#   and by ECO_CLOCK_BUFFER_SHIFT ps for the registers that get a buffer,
#   at the endpoints they launch and at their own data pins.
source flow/load.tcl
# The SDC is read after the parasitics, so that its port budgets count from
# the register nearest the routed mean clock arrival, as in sign-off.
read_db $build/8_eco.odb
design_settings
set ::clock_tree_built 1
source flow/eco_route.tcl
eco_read_parasitics $build/8_route.spef
read_flow_sdc
eco_report_corners "before"

set block $eco_block
proc centre {iterms} {
  set sx 0.0
  set sy 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set n [llength $iterms]
  return [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
}
proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} { error "eco: no single timing pin for $name" }
  return $pin
}
proc pin_slew {iterm} {
  return [get_property [sta_pin $iterm] slew_max]
}
proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  return [string match SDF* [$master getName]]
}

# Edits are planned before any is made, since timing queries after an edit
# update the timing again.
set clock_moves {}
set moved_nets {}
set far_registers [dict create]
set slew_buffers {}
set reach [expr {$::env(ECO_CLOCK_REACH) * $eco_dbu}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match BUF* $master] && ![string match INV* $master]} continue
  set out ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set out $iterm }
  }
  if {$out eq "" || [$out getNet] eq "NULL"} continue
  set net [$out getNet]
  if {[$net getSigType] ne "CLOCK"} continue
  set sinks {}
  set dummies {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} { lappend dummies $load; continue }
    if {![is_register $load]} continue
    lappend sinks $iterm
    set worst [expr {max($worst, [pin_slew $iterm])}]
  }
  if {![llength $sinks] || $worst <= $::env(ECO_CLOCK_SLEW)} continue
  lassign [centre $sinks] cx cy
  lassign [$inst getLocation] ix iy
  set distance [expr {abs($cx - $ix) + abs($cy - $iy)}]
  if {$distance <= $reach} {
    puts [format "eco: %s: %d registers up to %.1f ps, the buffer stands %.1f um from their centre; not moved" \
      [$inst getName] [llength $sinks] $worst [eco_um $distance]]
    continue
  }
  lappend clock_moves [list $inst $dummies $cx $cy $worst [llength $sinks] $distance]
  lappend moved_nets [$net getName]
}

# Registers that a long leaf branch leaves over ECO_CLOCK_SLEW_PIN ps at
# the slow corner (about 55 ps at TT, against the 60 ps limit there), on
# leaves whose buffer does not move, get a clock buffer (ECO_CLOCK_BUFFER)
# at their centre; those within ECO_CLOCK_REACH um of each other share one.
set clock_buffers {}
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![is_register [$iterm getInst]]} continue
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] in $moved_nets} continue
  if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW_PIN)} continue
  dict lappend far_registers [$net getName] $iterm
}
foreach name [dict keys $far_registers] {
  set groups {}
  foreach iterm [dict get $far_registers $name] {
    lassign [$iterm getAvgXY] found x y
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex $groups $i] gx gy members
      if {abs($gx - $x) + abs($gy - $y) <= $reach} {
        lappend members $iterm
        lset groups $i [list $gx $gy $members]
        set placed 1
        break
      }
    }
    if {!$placed} { lappend groups [list $x $y [list $iterm]] }
  }
  foreach group $groups {
    lassign $group gx gy members
    lassign [centre $members] cx cy
    lappend clock_buffers [list [[lindex $members 0] getNet] $members $cx $cy]
  }
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] in {CLOCK POWER GROUND}} continue
    set far {}
    set worst 0.0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set slew [pin_slew $load]
      if {$slew > $::env(ECO_SLEW_LIMIT)} {
        lappend far $load
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {[llength $far]} {
      lassign [centre $far] cx cy
      lappend slew_buffers [list $net $far $cx $cy $worst]
    }
  }
}

# Port registers: those that a top port reaches through cells that are
# neither registers nor blocks; clock ports and the ports that ECO_PORT_SKIP
# matches (test controls and scan ports, held or idle in func mode) left out.
proc port_registers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set found [dict create]
  foreach bterm [$::block getBTerms] {
    if {[$bterm getName] in $clock_ports} continue
    set skip 0
    foreach pattern $::env(ECO_PORT_SKIP) { if {[string match $pattern [$bterm getName]]} { set skip 1 } }
    if {$skip} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo]} {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      if {$forward} {
        set cells {}
        foreach load [$net getITerms] { if {[$load isInputSignal]} { lappend cells [$load getInst] } }
      } else {
        set driver [$net getFirstOutput]
        set cells [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
      }
      foreach inst $cells {
        if {[string match SDF* [[$inst getMaster] getName]]} { dict set found [$inst getName] 1; continue }
        if {[[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
          if {$forward ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { lappend todo [$iterm getNet] }
        }
      }
    }
  }
  return $found
}

# A port register whose clock, behind a new clock buffer, would stand more
# than ECO_PORT_SKEW_LIMIT ps from the mean clock arrival (midway between
# early and late, at the corner where it stands farthest, as sign-off's port
# skew reads it) gets a stronger leaf buffer (ECO_CLOCK_LEAF_BUFFER) above
# it as well. In the first complete run of this stage the thru stage's
# valid register, 62.3 ps from the mean before, ended 73.3 ps from it behind
# its new buffer, against a window of 62.5 ps (it stood 40.1 ps from it in
# the flow's timing before, so the buffer took it 33 ps later, and
# ECO_CLOCK_BUFFER_SHIFT is that delay); a BUFx12f leaf in place of the
# BUFx8 brought it to 52.4 ps in the flow's timing of that database.
set leaf_resizes [dict create]
set late_ports [dict create]
if {$::env(ECO_CLOCK_LEAF_BUFFER) ne ""} {
  set ports_regs [port_registers]
  puts "eco: [dict size $ports_regs] port registers"
  lassign [::clock_arrival::measure [get_clocks $::env(ECO_PORT_CLOCK)]] clock_name latencies means
  foreach item $clock_buffers {
    lassign $item net members cx cy
    foreach iterm $members {
      set inst [$iterm getInst]
      if {![dict exists $ports_regs [$inst getName]]} continue
      set pin [sta_pin $iterm]
      if {![dict exists $latencies $pin]} continue
      set offset -1e9
      dict for {corner time} [dict get $latencies $pin] {
        set offset [expr {max($offset, ($time - [dict get $means $corner]) * 1e12)}]
      }
      if {$offset + $::env(ECO_CLOCK_BUFFER_SHIFT) <= $::env(ECO_PORT_SKEW_LIMIT)} continue
      set leaf [[$net getFirstOutput] getInst]
      puts [format "eco: port register %s stands %.1f ps from the mean clock arrival; its leaf buffer %s becomes a %s" \
        [$inst getName] $offset [$leaf getName] $::env(ECO_CLOCK_LEAF_BUFFER)]
      dict set leaf_resizes [$leaf getName] $leaf
      dict set late_ports [$inst getName] 1
    }
  }
}

# Stronger leaves go in now, so that the timing below holds their earlier
# clock and the late port registers' slews are read again: in the first run
# on the views with margins the thru stage's valid register got a clock
# buffer of its own although the stronger leaf alone left it at 53.9 ps, and
# the buffer took it to 76.2 ps from the mean against the 62.5 ps window.
# Other registers keep their buffers: one that the stronger leaf left at
# 62.0 ps, 75 um from it, read 62.7 ps at TT once routed again.
dict for {name leaf} $leaf_resizes {
  puts "eco: leaf buffer $name: [[$leaf getMaster] getName] becomes $::env(ECO_CLOCK_LEAF_BUFFER)"
  set master [[ord::get_db] findMaster $::env(ECO_CLOCK_LEAF_BUFFER)]
  if {$master eq "NULL"} { error "eco: ECO_CLOCK_LEAF_BUFFER names no cell" }
  $leaf swapMaster $master
}
set kept {}
foreach item $clock_buffers {
  lassign $item net members cx cy
  if {[dict exists $leaf_resizes [[[$net getFirstOutput] getInst] getName]]} {
    set members [lmap iterm $members {
      if {[dict exists $late_ports [[$iterm getInst] getName]] && [pin_slew $iterm] <= $::env(ECO_CLOCK_SLEW_PIN)} continue
      set iterm
    }]
    if {![llength $members]} continue
    lassign [centre $members] cx cy
  }
  lappend kept [list $net $members $cx $cy]
}
puts "eco: [expr {[llength $clock_buffers] - [llength $kept]}] of [llength $clock_buffers] clock buffers left out for late port registers"
set clock_buffers $kept

# Clock shifts that the tree edits bring, per register CLK pin, in ps: a
# positive shift makes the register's clock earlier.
set clock_shift [dict create]
set either_way [dict create]
foreach move $clock_moves {
  lassign $move inst dummies cx cy worst count distance
  set out ""
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set out $iterm } }
  set driver_pin [sta_pin $out]
  foreach iterm [[$out getNet] getITerms] {
    if {![$iterm isInputSignal] || ![is_register [$iterm getInst]]} continue
    set pin [sta_pin $iterm]
    set wire [expr {[get_property $pin arrival_min_rise] - [get_property $driver_pin arrival_min_rise]}]
    dict set clock_shift $pin [expr {max($wire, 0.0)}]
  }
}
foreach item $clock_buffers {
  lassign $item net members cx cy
  foreach iterm $members {
    dict set clock_shift [sta_pin $iterm] $::env(ECO_CLOCK_BUFFER_SHIFT)
    dict set either_way [sta_pin $iterm] 1
  }
}
# Clock buffers at the far end of a long unrepeated clock wire, whose input
# reads over ECO_SLEW_LIMIT ps, move towards their driver until the wire
# ahead of them would give ECO_CLOCK_WIRE_SLEW ps, slew and Elmore delay of
# a wire taken as growing with the square of its length. The delay their
# branch no longer sees, in the wire and in the buffer's own slow input
# (its delay beyond ECO_CLOCK_DELAY_PS), goes back as delay buffers
# (CTS_DELAY_BUFFER, ECO_CLOCK_DELAY_PS each at the slow corner) at the old
# place, and the registers below count as moving by ECO_CLOCK_BUFFER_SHIFT
# either way. The first run on the views with margins ended with 217 um of
# wire between a leaf buffer and the delay buffer of a crossbar clock gate
# (369.7 ps at the slow corner).
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} { lappend found $iterm; continue }
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[registers_below [$out getNet]] }
    }
  }
  return $found
}
set wire_moves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set input [$inst findITerm A]
  set net [$input getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set slew [pin_slew $input]
  if {$slew <= $::env(ECO_SLEW_LIMIT)} continue
  set driver [$net getFirstOutput]
  set driver_slew [pin_slew $driver]
  set wire [expr {[get_property [sta_pin $input] arrival_max_rise] - [get_property [sta_pin $driver] arrival_max_rise]}]
  set delay [expr {[get_property [sta_pin [$inst findITerm Y]] arrival_max_rise] - [get_property [sta_pin $input] arrival_max_rise]}]
  if {$driver_slew >= $::env(ECO_CLOCK_WIRE_SLEW)} {
    error "eco: [[$driver getInst] getName] drives [$net getName] at $driver_slew ps, over ECO_CLOCK_WIRE_SLEW"
  }
  set share [expr {($::env(ECO_CLOCK_WIRE_SLEW) - $driver_slew) / ($slew - $driver_slew)}]
  set fraction [expr {sqrt($share)}]
  set saved [expr {$wire * (1 - $share - (1 - $fraction) ** 2) + max($delay - $::env(ECO_CLOCK_DELAY_PS), 0.0) * (1 - $share)}]
  set count [expr {round($saved / $::env(ECO_CLOCK_DELAY_PS))}]
  lassign [[$driver getInst] getLocation] dx dy
  lassign [$inst getLocation] x y
  set nx [expr {round($dx + $fraction * ($x - $dx))}]
  set ny [expr {round($dy + $fraction * ($y - $dy))}]
  lappend wire_moves [list $inst $nx $ny $x $y $count $slew $wire $saved]
  set below [registers_below [[$inst findITerm Y] getNet]]
  foreach iterm $below {
    dict set clock_shift [sta_pin $iterm] $::env(ECO_CLOCK_BUFFER_SHIFT)
    dict set either_way [sta_pin $iterm] 1
  }
  puts [format "eco: clock buffer %s: %.1f ps of slew after %.1f ps of wire from %s; %d registers below" \
    [$inst getName] $slew $wire [[$driver getInst] getName] [llength $below]]
}
puts "eco: [dict size $clock_shift] register clocks move with the tree edits"
set db [ord::get_db]
set flavours {R L SL}
proc faster_master {master_name} {
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} { return "" }
  set index [expr {[lsearch $::flavours $flavour] + 1}]
  if {$index >= [llength $::flavours] || [lindex $::flavours $index] ni [string map {SLVT SL LVT L RVT R} $::env(VT_ORDER)]} {
    return ""
  }
  set master [$::db findMaster [regsub {_ASAP7_75t_(SL|L|R)$} $master_name "_ASAP7_75t_[lindex $::flavours $index]"]]
  if {$master eq "NULL"} { return "" }
  return $master
}
proc data_cells {path} {
  set cells {}
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [string match SDF* [$master getName]]} continue
    if {[string match clk* [$inst getName]] || [string match delaybuf* [$inst getName]]} continue
    lappend cells $inst
  }
  return $cells
}

set swapped_total 0
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN)]
  set swapped 0
  set seen [dict create]
  foreach path $paths {
    foreach inst [data_cells $path] {
      if {[dict exists $seen [$inst getName]]} continue
      set master [faster_master [[$inst getMaster] getName]]
      if {$master eq ""} continue
      dict set seen [$inst getName] 1
      $inst swapMaster $master
      incr swapped
      break
    }
  }
  puts "eco: setup round $round: [llength $paths] paths under the $::env(ECO_SETUP_MARGIN) ps margin, $swapped cells swapped faster"
  incr swapped_total $swapped
  if {!$swapped} break
}

# delay cells from the smallest up, as NAME:FAST:SLOW in ps (HOLD_DELAY_CELLS)
set hold_cells {}
set hold_delays [dict create]
foreach item $::env(HOLD_DELAY_CELLS) {
  lassign [split $item :] cell fast slow
  if {$slow eq "" || [get_lib_cells -quiet $cell] eq ""} {
    error "eco: HOLD_DELAY_CELLS item $item names no library cell with two delays"
  }
  lappend hold_cells $cell
  dict set hold_delays $cell [list $fast $slow]
}
set margin $::env(ECO_CELL_HOLD_MARGIN)
# Needs per endpoint pin, taken from each path as soon as it is found: a
# later search deletes the paths of the one before.
set needs [dict create]
set slacks [dict create]
proc add_need {pin slack need} {
  if {![dict exists $::needs $pin] || [dict get $::needs $pin] < $need} { dict set ::needs $pin $need }
  if {![dict exists $::slacks $pin] || [dict get $::slacks $pin] > $slack} { dict set ::slacks $pin $slack }
}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin -unique_paths_to_endpoint] {
  set slack [get_property $path slack]
  add_need [get_property $path endpoint] $slack [expr {$margin - $slack}]
}
set under_margin [dict size $needs]
# more need at the endpoints of registers whose clock moves earlier
set shifted 0
foreach clock_pin [dict keys $clock_shift] {
  set shift [dict get $clock_shift $clock_pin]
  set register [get_cells -of_objects $clock_pin]
  foreach path [find_timing_paths -from $register -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max [expr {$margin + $shift}] -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    add_need [get_property $path endpoint] $slack [expr {$margin + $shift - $slack}]
    incr shifted
  }
  # A register behind a new clock buffer may also capture later, so the
  # paths into its data pins need the shift too.
  if {[dict exists $either_way $clock_pin]} {
    foreach path [find_timing_paths -to $register -path_delay min -group_path_count 100000 \
        -endpoint_path_count 4 -slack_max [expr {$margin + $shift}] -unique_paths_to_endpoint] {
      set slack [get_property $path slack]
      add_need [get_property $path endpoint] $slack [expr {$margin + $shift - $slack}]
      incr shifted
    }
  }
  foreach data_pin [get_pins -of_objects $register] {
    if {[get_property $data_pin lib_pin_name] ne "D"} continue
    set setup [get_property $data_pin slack_max]
    if {$setup < $shift + $::env(ECO_SETUP_MARGIN)} {
      puts [format "eco: %s: setup slack %.1f ps against a clock %.1f ps earlier" [get_full_name $data_pin] $setup $shift]
    }
  }
}
puts "eco: $under_margin endpoints under the hold margin, $shifted paths from registers whose clock moves"
set plan {}
set no_room 0
set ports 0
set worst 0.0
foreach pin [dict keys $needs] {
  set need [dict get $needs $pin]
  set slack [dict get $slacks $pin]
  set worst [expr {min($worst, $slack)}]
  if {[get_property $pin is_port]} { incr ports; continue }
  set setup_room [expr {[get_property $pin slack_max] - $::env(ECO_SETUP_MARGIN)}]
  set chosen ""
  foreach cell $hold_cells {
    lassign [dict get $hold_delays $cell] fast slow
    if {$slow > $setup_room} break
    set chosen $cell
    if {$fast >= $need} break
  }
  if {$chosen eq ""} {
    incr no_room
    puts [format "eco: %s: hold %.1f ps, setup room %.1f ps, no delay cell fits" [get_full_name $pin] $slack $setup_room]
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend plan [list $pin $chosen [eco_um $x] [eco_um $y]]
}
puts [format "eco: %d endpoints need hold (margin %s ps), worst %.1f ps; %d get a delay cell, %d have no setup room, %d are ports" \
  [dict size $needs] $margin $worst [llength $plan] $no_room $ports]

eco_begin
set changed_nets {}
set cells {}
foreach move $clock_moves {
  lassign $move inst dummies cx cy worst count distance
  puts [format "eco: clock buffer %s moves %.1f um to its %d registers (%.1f ps at the slow corner), with %d dummy loads" \
    [$inst getName] [eco_um $distance] $count $worst [llength $dummies]]
  set box [$inst getBBox]
  set x [expr {$cx - ([$box xMax] - [$box xMin]) / 2}]
  set y [expr {$cy - ([$box yMax] - [$box yMin]) / 2}]
  $inst setLocation $x $y
  lappend cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ni $changed_nets && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend changed_nets [$iterm getNet]
    }
  }
  set offset 0
  foreach dummy $dummies {
    incr offset [expr {round(2 * $eco_dbu)}]
    $dummy setLocation [expr {$x + $offset}] $y
    lappend cells $dummy
  }
}

dict for {name leaf} $leaf_resizes {
  lappend cells $leaf
  foreach iterm [$leaf getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getNet] ni $changed_nets && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend changed_nets [$iterm getNet]
    }
  }
}

set count 0
foreach move $wire_moves {
  lassign $move inst nx ny x y delays slew wire saved
  puts [format "eco: clock buffer %s moves from (%.1f, %.1f) to (%.1f, %.1f), with %d delay buffers at its old place for about %.1f ps" \
    [$inst getName] [eco_um $x] [eco_um $y] [eco_um $nx] [eco_um $ny] $delays $saved]
  $inst setLocation $nx $ny
  lappend cells $inst
  lappend changed_nets [[$inst findITerm A] getNet]
  set net [[$inst findITerm Y] getNet]
  lappend changed_nets $net
  for {set i 0} {$i < $delays} {incr i} {
    set loads [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      sta_pin $iterm
    }]
    set buffer [insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net [get_nets -of_objects [lindex $loads 0]] \
      -load_pins $loads -location [list [eco_um $x] [eco_um $y]] \
      -buffer_name eco_clock_delay_$count -net_name eco_clock_delay_net_$count]
    set net [eco_output_net [sta::sta_to_db_inst $buffer]]
    $net setSigType CLOCK
    lappend cells [sta::sta_to_db_inst $buffer]
    lappend changed_nets $net
    incr count
  }
}
set count 0
foreach item $clock_buffers {
  lassign $item net members cx cy
  set pins [lmap iterm $members {sta_pin $iterm}]
  set worst [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]
  puts [format "eco: clock net %s: %d registers up to %.1f ps at the slow corner get a %s at (%.1f, %.1f)" \
    [$net getName] [llength $pins] $worst $::env(ECO_CLOCK_BUFFER) [eco_um $cx] [eco_um $cy]]
  set buffer [insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -net [get_nets -of_objects [lindex $pins 0]] \
    -load_pins $pins -location [list [eco_um $cx] [eco_um $cy]] \
    -buffer_name eco_clock_$count -net_name eco_clock_net_$count]
  set new [sta::sta_to_db_inst $buffer]
  set out [eco_output_net $new]
  $out setSigType CLOCK
  lappend cells $new
  lappend changed_nets $net $out
  incr count
}
set count 0
foreach item $slew_buffers {
  lassign $item net far cx cy worst
  set pins [lmap iterm $far {sta_pin $iterm}]
  puts [format "eco: net %s: %d pins up to %.1f ps at the slow corner get a %s at (%.1f, %.1f)" \
    [$net getName] [llength $far] $worst $::env(ECO_SLEW_BUFFER) [eco_um $cx] [eco_um $cy]]
  set buffer [insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -net [get_nets -of_objects [lindex $pins 0]] \
    -load_pins $pins -location [list [eco_um $cx] [eco_um $cy]] \
    -buffer_name eco_slew_$count -net_name eco_slew_net_$count]
  set new [sta::sta_to_db_inst $buffer]
  lappend cells $new
  lappend changed_nets $net [eco_output_net $new]
  incr count
}
set count 0
foreach step $plan {
  lassign $step pin chosen x y
  set net [get_nets -of_objects $pin]
  lappend changed_nets [sta::sta_to_db_net $net]
  set buffer [insert_buffer -buffer_cell $chosen -net $net -load_pins $pin \
    -location [list $x $y] -buffer_name eco_hold_$count -net_name eco_hold_net_$count]
  set new [sta::sta_to_db_inst $buffer]
  lappend cells $new
  lappend changed_nets [eco_output_net $new]
  incr count
}
puts "eco: [llength $clock_moves] clock buffers moved to their registers, [llength $wire_moves] along their wire, [dict size $leaf_resizes] leaf buffers made stronger, [llength $clock_buffers] clock buffers and [llength $slew_buffers] slew buffers inserted, $swapped_total cells swapped faster for setup, $count delay cells inserted for hold"
if {![llength $cells]} {
  error "eco: nothing to change; the stage expects a fault to repair"
}
eco_finish $cells $changed_nets eco_cells
write_db $build/8_fix.odb
