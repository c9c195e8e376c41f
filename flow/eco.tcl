# Timing ECO on the routed database, by threshold-voltage swaps only.
#
# The clock-tree and global-route stages repair against estimated
# parasitics; extraction after routing moves hold by some ps either way.
# Here the paths that miss the hold margin (at either corner, with extracted
# parasitics) get their data-path cells swapped to a slower flavour, and the
# paths that miss setup get theirs swapped to a faster one. The flavours of
# a cell share its footprint and pins, so no cell moves and no wire changes.
#
# A first version repaired with new buffers and routed the changed nets
# incrementally; the detailed router then reported over 500,000 violations
# at 40% of its first pass on the tile, so this stage adds no cells.
# ECO_INPUT names the routed database and its extraction, ECO_OUTPUT the
# result: 8_route to 8_eco after routing, or 8_fix to 8_swap after the cell
# ECO (flow/eco_cells.tcl).
source flow/load.tcl
# The SDC is read after the parasitics, so that its port budgets count from
# the register nearest the routed mean clock arrival, as in sign-off.
read_db $build/$::env(ECO_INPUT).odb
design_settings
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]

# parasitics extracted in a session of their own (flow/extract.tcl)
proc read_both_corners {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report_corners {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco: %s, %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min]]
  }
}

# flavours from slow to fast, as the library names them
set flavours {R L SL}
proc flavour_of {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> flavour]} { return $flavour }
  return ""
}
proc swapped_master {master_name step} {
  set flavour [flavour_of $master_name]
  if {$flavour eq ""} { return "" }
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} { return "" }
  set name [regsub {_ASAP7_75t_(SL|L|R)$} $master_name "_ASAP7_75t_[lindex $::flavours $index]"]
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { return "" }
  return $master
}

# The data-path cells of a path, from its endpoint back to its launching
# register, without clock gates, macros or clock-tree cells.
proc data_cells {path} {
  set cells {}
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_property $point pin]
  }
  foreach pin [lreverse $pins] {
    if {[get_property $pin direction] ne "output"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [[$inst getMaster] isBlock]} continue
    if {[string match clk* [$inst getName]] || [string match delaybuf* [$inst getName]]} continue
    lappend cells $inst
  }
  return $cells
}

# One swap on each failing path a round, nearest the endpoint first.
proc swap_round {min_max margin step} {
  set paths [find_timing_paths -path_delay $min_max -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max $margin]
  set swapped 0
  set seen [dict create]
  foreach path $paths {
    foreach inst [data_cells $path] {
      if {[dict exists $seen [$inst getName]]} continue
      if {$step < 0 && [dict exists $::kept [$inst getName]]} continue
      set master [swapped_master [[$inst getMaster] getName] $step]
      if {$master eq ""} continue
      dict set seen [$inst getName] 1
      $inst swapMaster $master
      incr swapped
      break
    }
  }
  return [list [llength $paths] $swapped]
}

set reports $build/reports
read_both_corners $build/$::env(ECO_INPUT).spef
read_flow_sdc
report_corners "before"

# Drivers of nets over the slew or capacitance limit go to a faster flavour,
# which drives harder; the hold swaps then leave them alone.
set kept [dict create]
proc limit_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
set total_drive 0
for {set round 0} {$round < 10} {incr round} {
  set pins [limit_violators]
  set swapped 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $kept [$inst getName]] && [dict get $kept [$inst getName]] == $round} continue
    set master [swapped_master [[$inst getMaster] getName] 1]
    if {$master eq ""} continue
    $inst swapMaster $master
    dict set kept [$inst getName] $round
    incr swapped
  }
  puts "eco: drive round $round: [llength $pins] pins over a limit, $swapped drivers swapped faster"
  incr total_drive $swapped
  if {!$swapped} break
}

set total_hold 0
set total_setup 0
for {set round 0} {$round < 20} {incr round} {
  lassign [swap_round min $::env(ECO_HOLD_MARGIN) -1] failing swapped
  puts "eco: hold round $round: $failing paths under the margin, $swapped cells swapped slower"
  incr total_hold $swapped
  if {!$swapped} break
}
# ECO_SWAP_SETUP_MARGIN (ps, 0 unless set): the swaps after the cell ECO
# keep a margin, since this session picks the port budgets' reference
# register over both corners at once and sign-off over one at a time.
set setup_margin 0
if {[info exists ::env(ECO_SWAP_SETUP_MARGIN)] && $::env(ECO_SWAP_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(ECO_SWAP_SETUP_MARGIN)
}
for {set round 0} {$round < 20} {incr round} {
  lassign [swap_round max $setup_margin 1] failing swapped
  puts "eco: setup round $round: $failing paths under $setup_margin ps, $swapped cells swapped faster"
  incr total_setup $swapped
  if {!$swapped} break
}
puts "eco: $total_drive drivers swapped faster for slew and capacitance, $total_hold cells slower for hold, $total_setup faster for setup"
puts "eco: [llength [limit_violators]] pins over a slew or capacitance limit remain"

report_corners "after"
sta::redirect_file_begin $reports/$::env(ECO_OUTPUT)_timing.rpt
report_corners "after"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
sta::redirect_file_end
write_db $build/$::env(ECO_OUTPUT).odb
