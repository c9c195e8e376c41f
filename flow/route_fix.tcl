# Reroute of the nets that detailed routing left with violations
#
# The router can stall on a few violations at a crowded macro pin edge (the
# fourth pass's tile kept 4, two of them shorts, for its last 10 passes).
# Those nets, and every net on a pin or cell within 2 um of a violation, lose
# their wires and are routed again on the database from before fill: with the
# fill cells in, the router found no access point on a register's D pin
# (DRT-1231) 40 minutes in.
source flow/load.tcl
load_database $build/8_route_nofill.odb 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports

set fh [open $reports/route_drc.rpt]
set text [read $fh]
close $fh
set names {}
set windows {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach word [regexp -all -inline {net:\S+} $sources] {
      lappend names [string range $word 4 end]
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend windows [list [expr {round(($x0 - 2) * $dbu)}] [expr {round(($y0 - 2) * $dbu)}] \
      [expr {round(($x1 + 2) * $dbu)}] [expr {round(($y1 + 2) * $dbu)}]]
  } elseif {[string trim $line] ne "" && ![string match "violation type:*" [string trim $line]]} {
    error "route_fix: unparsed line in route_drc.rpt: $line"
  }
}
puts "route_fix: [llength $windows] violations after detailed routing"

if {[llength $windows]} {
  set nets [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
    if {$net eq "NULL"} { error "route_fix: no net $name" }
    dict set nets [$net getName] $net
  }
  proc overlaps {box window} {
    lassign $window x0 y0 x1 y1
    expr {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1}
  }
  foreach inst [$block getInsts] {
    set near 0
    foreach window $windows {
      if {[overlaps [$inst getBBox] $window]} { set near 1; break }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach window $windows {
        if {[overlaps [$iterm getBBox] $window]} { dict set nets [$net getName] $net; break }
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "route_fix: [dict size $nets] nets rerouted: [dict keys $nets]"

  set_routing_layers -signal M2-$::env(ROUTE_TOP_LAYER) -clock M2-$::env(ROUTE_TOP_LAYER)
  read_guides $build/7_grt.guide
  detailed_route -output_drc $reports/route_fix_drc.rpt -or_seed 1 -verbose 1 \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS)
}

# fill, as after detailed routing
set fillers {}
foreach vt $::env(VT_ORDER) {
  set tag [string map {SLVT SL LVT L RVT R} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
check_placement -verbose
check_antennas -report_file $reports/route_fix_antenna.rpt

write_db $build/8_fix.odb
