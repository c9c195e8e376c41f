# Timing at the signal pins of fme_top's tile copies, timed flat or through
# the tiles' views (PORT_VIEW), one corner a session

set corner $::env(PORT_CORNER)
set view $::env(PORT_VIEW)
set tiles $::env(PORT_INSTANCES)

proc step {message} {
  puts "ports: [clock format [clock seconds] -format %T] $message"
}

sta::set_thread_count $::env(PORT_THREADS)

# libraries of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    # SIMPLE_RVT_FF has two releases; the older one matches the other groups.
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

step "netlists, $view"
read_verilog $::env(PORT_TOP_NETLIST)
if {$view eq "flat"} {
  read_verilog $::env(PORT_TILE_NETLIST)
} else {
  read_liberty $::env(PORT_TILE_LIB)
}
link_design fme_top
foreach tile $tiles {
  if {[get_property [get_cells $tile] ref_name] ne "fme_tile"} {
    error "ports: $tile is not a copy of fme_tile"
  }
}

step "parasitics"
sta::redirect_string_begin
set refused [catch {read_spef $::env(PORT_SPEF)} message]
set spef_log [sta::redirect_string_end]
set warnings [regexp -all -line -inline {^Warning.*$} $spef_log]
if {$refused || [llength $warnings]} {
  puts $spef_log
  error "ports: the SPEF was not read cleanly"
}

step "constraints, with the clock tree built"
source flow/checks.tcl
set ::clock_tree_built 1
strict_sdc_names
read_sdc $::env(PORT_SDC)
relaxed_sdc_names
set_propagated_clock [all_clocks]

# Figures through a pin come from the leaf pins on the tile's side of it for
# an input (the tile's first loads, or the view's own pin) and on the top's
# side for an output (the top's loads). Slack is the worst there. For the
# comparison of the two ways of timing, which must not depend on how the
# top's ports are constrained, an input also gives its tightest required
# times, and an output its latest and earliest arrival.
proc worst_slack {pins property} {
  set found {}
  foreach pin $pins {
    set value [get_property $pin $property]
    if {$value ne "" && abs($value) < 1e20} {
      lappend found $value
    }
  }
  return [expr {[llength $found] ? [tcl::mathfunc::min {*}$found] : ""}]
}

proc extreme {pins what side} {
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    if {$what eq "required"} {
      set path [sta::vertex_worst_slack_path $vertex $side]
    } else {
      set path [sta::vertex_worst_arrival_path $vertex $side]
    }
    if {$path eq "NULL"} continue
    set time [$path $what]
    if {abs($time) < 1e-6} {
      lappend found [expr {$time * 1e12}]
    }
  }
  if {![llength $found]} {
    return ""
  }
  # the tightest: earliest required or latest arrival for setup, the reverse for hold
  set pick [expr {($what eq "required") == ($side eq "max") ? "min" : "max"}]
  return [format %.3f [tcl::mathfunc::$pick {*}$found]]
}

sta::find_requireds

step "slack through the tile pins"
set channel [open $::env(PORT_OUT) w]
puts $channel "tile,port,direction,setup_ps,hold_ps,late_ps,early_ps"
foreach tile $tiles {
  set rows 0
  foreach pin [get_pins $tile/*] {
    set direction [get_property $pin direction]
    set inside {}
    set outside {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_hierarchical]} continue
      if {[string first "$tile/" [get_full_name $other]] == 0} {
        lappend inside $other
      } else {
        lappend outside $other
      }
    }
    $connected finish
    set first [lindex [concat $inside $outside] 0]
    if {$first eq "" || [sta::is_clock $first]} continue
    if {[sta::pin_sim_logic_value $first] in {0 1}} continue
    if {$view ne "flat"} {
      set inside [list $pin]
    }
    if {$direction eq "input"} {
      set through {}
      foreach other $inside {
        if {[$other is_load]} { lappend through $other }
      }
    } else {
      set through {}
      foreach other $outside {
        if {[$other is_load] || [$other is_top_level_port]} { lappend through $other }
      }
    }
    set setup [worst_slack $through slack_max]
    set hold [worst_slack $through slack_min]
    if {$setup eq "" && $hold eq ""} continue
    set what [expr {$direction eq "input" ? "required" : "arrival"}]
    set late [extreme $through $what max]
    set early [extreme $through $what min]
    puts $channel [join [list $tile [$pin port_name] $direction $setup $hold $late $early] ,]
    incr rows
  }
  if {!$rows} {
    error "ports: no timed pin on $tile"
  }
  puts "ports: $tile: $rows pins"
}
close $channel
step "done"
