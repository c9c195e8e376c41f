# Shared steps of the cell ECO stage (flow/eco_cells.tcl)
# on a routed database: cells are added or moved with every other cell
# locked, the changed nets and their neighbours lose their wires, and one
# incremental global route and one detailed route join them again.
#
# Procedure: fillers out, global_route -start_incremental, the edits,
# detailed_placement of the new and moved cells only, dbWire_destroy on
# each net whose pins changed or moved, global_route -end_incremental,
# detailed_route, fillers and supply connections back.

set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]

proc eco_um {value} { expr {$value / double($::eco_dbu)} }

proc eco_report_corners {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco: %s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min]]
  }
}

proc eco_read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Every placed cell is locked, the given ones freed; unlocking frees them
# all again.
proc eco_lock_others {status {free {}}} {
  foreach inst [$::eco_block getInsts] {
    set now [$inst getPlacementStatus]
    if {$status eq "LOCKED" && $now eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    } elseif {$status eq "PLACED" && $now eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $free { $inst setPlacementStatus PLACED }
}

proc eco_begin {} {
  set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER) -clock $::env(CLOCK_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
  set_global_routing_layer_adjustment M2-$::env(ROUTE_TOP_LAYER) $::env(ROUTING_ADJUSTMENT)
  remove_fillers
  # The detailed placer builds its grid in a legalization with every cell
  # locked, before insert_buffer needs it.
  eco_lock_others LOCKED
  detailed_placement
  eco_lock_others PLACED
  global_route -start_incremental
}

# Signal nets with a pin of a cell within RADIUS um of one of CELLS.
proc eco_nets_near {cells radius} {
  set nets [dict create]
  set reach [expr {round($radius * $::eco_dbu)}]
  set boxes {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  if {![llength $boxes]} { return {} }
  foreach inst [$::eco_block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# The net a new cell drives; insert_buffer may name it inside a module.
proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  error "eco: [$inst getName] drives no net"
}

proc eco_destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Legalizes CELLS with every other cell locked, clears the wires of NETS and
# of the nets near the cells, and routes again.
proc eco_finish {cells nets label} {
  # A new or moved cell keeps a site free on each side, so that it takes no
  # access point from its neighbours' pins: the first run of this stage
  # stopped in the router's third pass with DRT-1231 on a scan input beside
  # the new cells.
  set padded {}
  foreach inst $cells {
    set found [get_cells -quiet [$inst getName]]
    if {[llength $found] != 1} { error "eco: no single timing instance for [$inst getName]" }
    lappend padded $found
  }
  set_placement_padding -instances $padded -left 1 -right 1
  eco_lock_others LOCKED $cells
  detailed_placement
  eco_lock_others PLACED
  check_placement -verbose
  global_connect

  # Pins beside a new or moved cell can lose their access points, which
  # stopped an ECO's detailed route with DRT-1231 on nets it had not
  # touched, so the nets of the cells next to them are routed again too.
  set all [dict create]
  foreach net [concat $nets [eco_nets_near $cells $::env(ECO_NEIGHBOUR_UM)]] {
    dict set all [$net getName] $net
  }
  # ECO_CLEAR_WIRES = all clears every signal wire and keeps the guides, so
  # that the router's pin access sees the database of the main route: with
  # the other nets' wires kept, it found no access point on a scan input
  # that the edits had not touched (DRT-1231).
  if {$::env(ECO_CLEAR_WIRES) eq "all"} {
    foreach net [$::eco_block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} { dict set all [$net getName] $net }
    }
  } elseif {$::env(ECO_CLEAR_WIRES) ne "near"} {
    error "eco: ECO_CLEAR_WIRES is all or near"
  }
  set destroyed [eco_destroy_wires [dict values $all]]
  puts "eco: $label: [llength $cells] cells placed, wires of $destroyed nets cleared ([llength $nets] changed, the rest beside the cells)"

  global_route -end_incremental -congestion_report_file $::build/reports/${label}_congestion.rpt
  set reports $::build/reports
  # DRT-1231 names a pin without an access point in the log (ECO_LOG): the
  # wires of that cell's nets and of the nets beside it are cleared, and the
  # router runs again, at most twice.
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/${label}_drc.rpt -or_seed 1 -verbose 1 \
        -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)} message]} break
    if {![string match *DRT-1231* $message] || $attempt >= 2} { error $message }
    set log [open $::env(ECO_LOG)]
    set names {}
    foreach line [split [read $log] "\n"] {
      if {[regexp {DRT-1231\] Pin (\S+)/[^/\s]+ does not have access point} $line -> name]} {
        lappend names [string map {"\\" ""} $name]
      }
    }
    close $log
    set stuck {}
    foreach name [lsort -unique $names] {
      set inst [$::eco_block findInst $name]
      if {$inst eq "NULL"} { set inst [$::eco_block findInst [string map {"[" "\\[" "]" "\\]"} $name]] }
      if {$inst eq "NULL"} { error "eco: DRT-1231 names $name, which is no instance" }
      lappend stuck $inst
    }
    if {![llength $stuck]} { error "eco: DRT-1231 without a pin in $::env(ECO_LOG)" }
    set cleared [eco_destroy_wires [eco_nets_near $stuck 3]]
    puts "eco: $label: DRT-1231 on [llength $stuck] cells; wires of $cleared nets beside them cleared, routing again"
  }

  set fillers {}
  foreach vt $::env(VT_ORDER) {
    set tag [string map {SLVT SL LVT L RVT R} $vt]
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}
