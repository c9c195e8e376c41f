# Checks that stop a stage

# While the SDC is read, a get_* command that matches nothing is an error
# (unless it was given -quiet), so that no constraint silently drops out.
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc strict_sdc_names {} {
  foreach command $::sdc_queries {
    if {[info commands ::sdc_any_$command] ne ""} continue
    rename ::$command ::sdc_any_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::sdc_any_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "SDC: COMMAND $args matches nothing"
      }
      return $found
    }]
  }
}

proc relaxed_sdc_names {} {
  foreach command $::sdc_queries {
    if {[info commands ::sdc_any_$command] eq ""} continue
    rename ::$command ""
    rename ::sdc_any_$command ::$command
  }
}

proc check_constraints {} {
  sta::redirect_string_begin
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
  set found [string trim [sta::redirect_string_end]]
  if {$found ne ""} {
    puts $found
    error "constraints: check_setup is not clean"
  }

  # An endpoint fed only by tie cells, by a hardened block's output that its
  # abstract gives no arc (a constant inside the block, such as a zero field
  # of rs_data), or by a scan flop whose clock never runs, has no path to
  # time. Any
  # other unconstrained endpoint stops the stage.
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set report [sta::redirect_string_end]
  set constant 0
  set open {}
  foreach line [lrange [split [string trim $report] "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      set pins [get_ports -quiet $name]
    }
    if {[driven_by_constants $pins]} {
      incr constant
    } else {
      lappend open $name
    }
  }
  if {[llength $open]} {
    puts "constraints: [llength $open] unconstrained endpoints, such as [lrange $open 0 9]"
    error "constraints: unconstrained endpoints"
  }
  puts "constraints: every endpoint constrained ($constant fed only by constants)"
}

proc driven_by_constants {pins} {
  set starts [get_fanin -to $pins -startpoints_only -flat]
  if {![llength $starts]} {
    return 0
  }
  foreach start $starts {
    if {[get_ports -quiet [get_full_name $start]] ne ""} {
      return 0
    }
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq ""} {
      return 0
    }
    set master [get_property [get_lib_cells -of_objects $cell] name]
    set is_tie [string match TIE* $master]
    set is_block [[sta::sta_to_db_inst $cell] getMaster]
    # A scan flop whose clock gate is held off by a constant enable (row 3's
    # buffer for a row below it) launches nothing into its own SI.
    set is_stopped 0
    if {[string match SDF* $master]} {
      set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
      set is_stopped [expr {[llength [get_property $clock_pin clocks]] == 0}]
    }
    if {!$is_tie && ![$is_block isBlock] && !$is_stopped} {
      return 0
    }
  }
  return 1
}

# Every macro is placed and fixed, inside the core, on the manufacturing grid,
# and overlaps no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macros: $name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      error "macros: $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        error "macros: $name overlaps $other_name"
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  puts "macros: [llength $boxes] legal"
}

# Every supply pin of every instance is on a net, and each supply net passes
# the grid check once the grid exists.
proc check_supplies {{grid 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        if {$open < 10} { puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] unconnected" }
        incr open
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins unconnected"
  }
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net -error_file $::build/reports/grid_$net.rpt
    }
  }
  puts "supplies: every supply pin connected"
}

proc check_stage {{grid 1}} {
  check_constraints
  check_macros
  check_supplies $grid
}
