# Hold repair at global route in batches (GRT_HOLD_REPAIR = batch), sourced
# by flow/grt.tcl with global-route parasitics estimated.
#
# At the top, repair_timing -hold reroutes each changed net globally after
# every buffer, and had not ended after 36 minutes. Here every endpoint that
# misses the hold margin at either corner gets one delay cell at its pin in
# the same round; the new cells are legalized with every other cell locked,
# and one incremental global route a round joins them. A cell is chosen
# whose slow-corner delay leaves the endpoint's setup slack above the setup
# margin, and an endpoint without such room is left and counted.

# Delay cells from the smallest delay up, each as NAME:FAST:SLOW with its
# delays in ps at the fast and slow corners (HOLD_DELAY_CELLS).
set hold_cells {}
set hold_delays [dict create]
foreach item $::env(HOLD_DELAY_CELLS) {
  lassign [split $item :] cell fast slow
  if {$slow eq "" || [get_lib_cells -quiet $cell] eq ""} {
    error "grt_hold: HOLD_DELAY_CELLS item $item names no library cell with two delays"
  }
  lappend hold_cells $cell
  dict set hold_delays $cell [list $fast $slow]
}
set hold_margin $::env(GRT_HOLD_MARGIN)
set hold_setup_margin $::env(SETUP_MARGIN)
set hold_rounds $::env(GRT_HOLD_ROUNDS)

set hold_block [ord::get_db_block]
set hold_dbu [$hold_block getDbUnitsPerMicron]

proc hold_failing_endpoints {margin} {
  set paths [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $margin -unique_paths_to_endpoint]
  set result {}
  foreach path $paths {
    lappend result [list [get_property $path endpoint] [get_property $path slack]]
  }
  return $result
}

# Every placed cell is locked, the new ones are then freed; unlocking
# frees them all again.
proc hold_lock_others {status {free {}}} {
  foreach inst [$::hold_block getInsts] {
    set now [$inst getPlacementStatus]
    if {$status eq "LOCKED" && $now eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    } elseif {$status eq "PLACED" && $now eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $free { $inst setPlacementStatus PLACED }
}

# insert_buffer legalizes each new cell, and crashed (in pointOffMacro)
# before the detailed placer had built its grid: a legalization with every
# cell locked builds it first.
hold_lock_others LOCKED
detailed_placement
hold_lock_others PLACED

set hold_total 0
for {set round 0} {$round < $hold_rounds} {incr round} {
  set failing [hold_failing_endpoints $hold_margin]
  set worst 0.0
  foreach item $failing { set worst [expr {min($worst, [lindex $item 1])}] }
  puts [format "grt_hold: round %d: %d endpoints under the %s ps margin, worst %.1f ps" \
    $round [llength $failing] $hold_margin $worst]
  if {![llength $failing]} break

  # Cells and places are chosen before any insertion, since every query
  # after an insertion would update the timing again.
  set no_room 0
  set skipped 0
  set plan {}
  foreach item $failing {
    lassign $item pin slack
    if {[get_property $pin is_port]} { incr skipped; continue }
    set need [expr {$hold_margin - $slack}]
    set setup_room [expr {[get_property $pin slack_max] - $hold_setup_margin}]
    # the smallest cell that covers the need at the fast corner, else the
    # largest that setup allows
    set chosen ""
    foreach cell $hold_cells {
      lassign [dict get $hold_delays $cell] fast slow
      if {$slow > $setup_room} break
      set chosen $cell
      if {$fast >= $need} break
    }
    if {$chosen eq ""} { incr no_room; continue }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend plan [list $pin $chosen [expr {$x / double($hold_dbu)}] [expr {$y / double($hold_dbu)}]]
  }

  # With global-route parasitics, every insert_buffer reroutes its nets
  # globally at once; placement estimates stand in until the round's one
  # incremental route.
  estimate_parasitics -placement
  global_route -start_incremental
  set inserted 0
  set new_cells {}
  foreach step $plan {
    lassign $step pin chosen x y
    set name holdbuf_${round}_$inserted
    set buffer [insert_buffer -buffer_cell $chosen -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list $x $y] -buffer_name $name -net_name holdnet_${round}_$inserted]
    set new [sta::sta_to_db_inst $buffer]
    lappend new_cells $new
    [$new findITerm VDD] connect [$hold_block findNet VDD]
    [$new findITerm VSS] connect [$hold_block findNet VSS]
    incr inserted
  }
  puts "grt_hold: round $round: $inserted delay cells inserted, $no_room endpoints without setup room, $skipped ports left"
  incr hold_total $inserted

  # only the new cells move
  hold_lock_others LOCKED $new_cells
  detailed_placement
  hold_lock_others PLACED
  global_route -end_incremental {*}$congestion_args
  estimate_parasitics -global_routing
  if {!$inserted} break
}
puts "grt_hold: $hold_total delay cells in all"
report_worst_slack -min
report_worst_slack -max
