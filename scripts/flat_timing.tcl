# Flat timing of fme_top with every fme_tile copy, one corner and mode a session
#
# For each tile pin we write the delays that its budget window bounds. An
# input's late and early arrival at the pin, less the mean clock arrival at
# that tile's registers, are its equivalent input delays. An output's are the
# capture edge at that mean, less the uncertainty, less the required time at
# the pin. scripts/flat_timing.py holds them against the windows of the
# tile's sign-off configuration.

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set block $::env(FLAT_BLOCK)
set clock_name $::env(FLAT_CLOCK)
set failures {}

proc step {message} {
  puts "flat: [clock format [clock seconds] -format %T] $message"
}

proc fail {message} {
  lappend ::failures $message
  puts "flat: FAIL $message"
}

proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# tool output in the log, marked as ours
proc show {text} {
  foreach line [split [string trimright $text] "\n"] {
    puts "flat:   $line"
  }
}

sta::set_thread_count $::env(FLAT_THREADS)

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
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

step "netlists"
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BLOCK_NETLIST)
sta::redirect_string_begin
set refused [catch {link_design $::env(FLAT_TOP)} message]
set link_log [sta::redirect_string_end]
if {$refused} {
  show $link_log
  error "link: $message"
}

# Taps and fillers have no Liberty and link as empty black boxes. A black box
# with pins is a cell or module that was not read.
foreach {all module} [regexp -all -inline {module (\S+) not found} $link_log] {
  set instances [get_cells -hierarchical -quiet -filter "ref_name == $module" *]
  if {[llength [get_pins -quiet -of_objects [lindex $instances 0]]]} {
    fail "link: $module has no Liberty and no module ([llength $instances] instances)"
  }
}
set tiles [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == $block" *] {get_full_name $cell}]]
set named [lsort -dictionary $::env(FLAT_INSTANCES)]
if {$tiles ne $named} {
  error "link: the netlist holds [llength $tiles] copies of $block ($tiles), not the named $named"
}
puts "flat: [llength $tiles] copies of $block: $tiles"

step "parasitics"
sta::redirect_string_begin
set refused [catch {read_spef $::env(FLAT_SPEF)} message]
set spef_log [sta::redirect_string_end]
if {$refused} {
  show $spef_log
  error "parasitics: $message"
}
set warnings [regexp -all -line -inline {^Warning.*$} $spef_log]
if {[llength $warnings]} {
  fail "parasitics: [llength $warnings] warnings reading the SPEF, such as [lindex $warnings 0]"
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# A driver without parasitics counts only when its net has a load.
set section ""
set unloaded 0
set bare {}
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "unannotated"} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      fail "parasitics: unannotated driver $name not found"
      continue
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {$other ne $pin && [$other is_load] && ![$other is_hierarchical]} {
        incr loads
      }
    }
    $connected finish
    if {$loads} {
      lappend bare $name
    } else {
      incr unloaded
    }
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "partial"} {
    lappend partial $name
  } elseif {[string trim $line] ne "" && ![regexp {^  \S+$} $line]} {
    fail "parasitics: unparsed annotation line: $line"
  }
}
if {$section ne "partial"} {
  fail "parasitics: annotation report incomplete"
}
if {[llength $bare]} {
  fail "parasitics: [llength $bare] loaded nets not annotated, such as the ones driven by [lrange $bare 0 4]"
}
if {[llength $partial]} {
  fail "parasitics: [llength $partial] drivers reach only part of their loads, such as [lrange $partial 0 4]"
}
puts "flat: parasitics read, $unloaded drivers without loads left unannotated"

step "constraints, with the clock tree built"
source flow/checks.tcl
set ::clock_tree_built 1
foreach {name value} $::env(FLAT_VARS) {
  set ::$name $value
}
# The top's port budgets count from the register nearest the mean clock
# arrival (the budget helper's at_mean_arrival). Its sign-off reads the tiles
# as blocks, so that mean runs over the top's own registers; here every
# tile's registers are in the netlist too. While the top's constraints are
# read, the helper's register list leaves the tiles' registers out.
rename ::sta::all_registers ::sta::flat_all_registers
proc ::sta::all_registers {args} {
  set found [::sta::flat_all_registers {*}$args]
  set kept {}
  foreach object $found {
    set name [get_full_name $object]
    set inside 0
    foreach tile $::tiles {
      if {[string first "$tile/" $name] == 0} { set inside 1; break }
    }
    if {!$inside} { lappend kept $object }
  }
  if {![llength $kept] && [llength $found]} {
    error "flat: every register found lies in a tile"
  }
  return $kept
}
strict_sdc_names
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
relaxed_sdc_names
rename ::sta::all_registers {}
rename ::sta::flat_all_registers ::sta::all_registers
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in
# scan shift every gated register would go unclocked. test_mode is left free
# here; its only other loads are the reset synchronizers' bypass muxes, whose
# raw resets the shift SDC holds inactive.
# test_mode is static at 1 in shift, so paths from it are false.
if {$::env(FLAT_MODE) eq "shift"} {
  unset_case_analysis [get_ports test_mode]
  set_false_path -from [get_ports test_mode]
}

sta::redirect_string_begin
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
set found [string trim [sta::redirect_string_end]]
if {$found ne ""} {
  show $found
  fail "constraints: check_setup is not clean"
}

# An endpoint fed only by tie cells has no path to time. Any other
# unconstrained endpoint fails.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set found [sta::redirect_string_end]
set constant 0
set open {}
foreach line [lrange [split [string trim $found] "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq ""} continue
  # In shift, scan_en deselects every data input and the test controls are
  # static at the SE pins; func times them.
  if {$::env(FLAT_MODE) eq "shift" && ([string match */D $name] || [string match */SE $name])} continue
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  set starts [get_fanin -to $pins -startpoints_only -flat]
  set tied [llength $starts]
  foreach start $starts {
    if {![string match TIE* [get_property [$start instance] ref_name]]} {
      set tied 0
    }
  }
  if {$tied} {
    incr constant
  } else {
    lappend open $name
  }
}
if {[llength $open]} {
  fail "constraints: [llength $open] unconstrained endpoints, such as [lrange $open 0 9]"
}
puts "flat: [llength $open] unconstrained endpoints ($constant fed only by tie cells)"

proc region {name} {
  foreach tile $::tiles {
    if {[string first "$tile/" $name] == 0} {
      return $tile
    }
  }
  return ""
}

step "worst slack, TNS and violating endpoints by where the path starts and ends"
set summary {}
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  foreach class {all inside crossing top} {
    dict set summary $check $class [dict create worst {} tns 0.0 count 0 start - end -]
  }
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end is_unconstrained]} continue
    set slack [$end slack]
    set start_region [region [get_full_name [[[$end path] start_path] pin]]]
    set end_region [region [get_full_name [$end pin]]]
    if {$start_region eq "" && $end_region eq ""} {
      set class top
    } elseif {$start_region eq $end_region} {
      set class inside
    } else {
      set class crossing
    }
    foreach key [list all $class] {
      set entry [dict get $summary $check $key]
      if {[dict get $entry worst] eq "" || $slack < [dict get $entry worst]} {
        dict set entry worst $slack
        dict set entry start [get_full_name [[[$end path] start_path] pin]]
        dict set entry end [get_full_name [$end pin]]
      }
      if {$slack < 0} {
        dict set entry tns [expr {[dict get $entry tns] + $slack}]
        dict incr entry count
      }
      dict set summary $check $key $entry
    }
  }
  puts "flat: $check checked at [llength $ends] endpoints"
}

set report [open $::env(FLAT_REPORT) w]
puts $report "Flat timing, $mode mode, $corner corner\n"
puts $report [format "%-6s %-9s %10s %12s %10s  %s" check paths "worst ps" "TNS ps" violating "worst path"]
foreach check {setup hold} {
  foreach class {all inside crossing top} {
    set entry [dict get $summary $check $class]
    if {[dict get $entry worst] eq ""} {
      puts $report [format "%-6s %-9s %10s %12s %10s" $check $class - - 0]
      continue
    }
    puts $report [format "%-6s %-9s %10s %12s %10d  %s -> %s" $check $class \
      [ps [dict get $entry worst]] [ps [dict get $entry tns]] [dict get $entry count] \
      [dict get $entry start] [dict get $entry end]]
  }
}

step "register clock arrivals, midway between early and late, as the port budget helper takes them"
set latency {}
set clocked [::clock_arrival::latencies $macros]
if {![dict exists $clocked $clock_name]} {
  fail "clocks: $clock_name reaches no register"
  dict set clocked $clock_name {}
}
dict for {pin corners} [dict get $clocked $clock_name] {
  dict set latency [get_full_name [$pin instance]] [lindex $corners 1]
}
set sums {}
dict for {instance time} $latency {
  set key [region $instance]
  dict lappend sums [expr {$key eq "" ? "top" : $key}] $time
}
set means {}
dict for {key times} $sums {
  dict set means $key [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict lappend sums all {*}$times
}
if {[dict exists $sums all]} {
  dict set means all [expr {[tcl::mathop::+ {*}[dict get $sums all]] / [llength [dict get $sums all]]}]
}

# The top's own port budgets count from the register nearest the mean over
# the top's registers, as in its sign-off (see the constraints step).
puts $report "\nMean clock arrival of $clock_name at the registers (ps)"
foreach key [concat all top $tiles] {
  if {![dict exists $means $key]} {
    fail "clocks: no register of $key is clocked by $clock_name"
    continue
  }
  puts $report [format "%-9s %8s  (%d registers)" $key [ps [dict get $means $key]] [llength [dict get $sums $key]]]
}
foreach chosen [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $chosen ,] clock pin
  puts $report "Top port budgets on $clock count from $pin"
}

# capture edge and uncertainty of the clock, as the SDC set them
set period [[sta::find_clock $clock_name] period]
set written [file rootname $::env(FLAT_REPORT)].sdc
write_sdc -no_timestamp $written
set uncertainty {}
set channel [open $written]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (.*)$} $line -> side value clocks]} {
    if {[string match "*$clock_name*" $clocks]} {
      dict set uncertainty $side [sta::time_ui_sta $value]
    }
  }
}
close $channel
if {![dict exists $uncertainty setup] || ![dict exists $uncertainty hold]} {
  fail "constraints: no setup and hold uncertainty found for $clock_name"
  set uncertainty {setup 0.0 hold 0.0}
}

# Required times at inner pins are found only on request.
sta::find_requireds

proc arrival {pins side} {
  set found {}
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] $side]
    if {$path eq "NULL" || abs([$path arrival]) > 1e-6} continue
    lappend found [$path arrival]
  }
  return $found
}

proc required {pins side} {
  set found {}
  foreach pin $pins {
    set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $side]
    if {$path eq "NULL" || abs([$path required]) > 1e-6} continue
    lappend found [$path required]
  }
  return $found
}

proc registers {pins way} {
  if {![llength $pins]} {
    return {}
  }
  if {$way eq "in"} {
    set found [get_fanin -to $pins -startpoints_only -flat -trace_arcs enabled]
  } else {
    set found [get_fanout -from $pins -endpoints_only -flat -trace_arcs enabled]
  }
  set names {}
  foreach pin $found {
    set name [get_full_name [$pin instance]]
    if {[dict exists $::latency $name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

step "port delays and boundary skew, tile by tile"
set figures [open $::env(FLAT_FIGURES).part w]
puts $figures [join [list flat $mode $corner] \t]
foreach check {setup hold} {
  foreach class {all inside crossing top} {
    set entry [dict get $summary $check $class]
    set worst [dict get $entry worst]
    if {$worst eq ""} {
      set worst -
    } else {
      set worst [ps $worst]
    }
    puts $figures [join [list timing $check $class $worst \
      [ps [dict get $entry tns]] [dict get $entry count] [dict get $entry start] [dict get $entry end]] \t]
  }
}

foreach tile $tiles {
  if {![dict exists $means $tile]} continue
  set mean [dict get $means $tile]
  puts $figures [join [list instance $tile [ps $mean] [llength [dict get $sums $tile]]] \t]
  set pairs 0
  set skew_worst 0.0
  set skew_pair {- -}
  set counts {timed 0 constant 0 no_path 0 open 0 clock 0}
  foreach pin [get_pins $tile/*] {
    set port [$pin port_name]
    set kind [get_property $pin direction]
    if {$kind ni {input output}} {
      fail "ports: $tile/$port is $kind"
      continue
    }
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
    set status timed
    set late -
    set early -
    set launch {}
    set capture {}
    if {$first eq ""} {
      set status open
    } elseif {[sta::is_clock $first]} {
      set status clock
    } elseif {[sta::pin_sim_logic_value $first] in {0 1}} {
      set status constant
    } elseif {$kind eq "input"} {
      # The late arrival is taken on the tile's side of the pin and the early
      # one on the top's, so the wire of the port net counts against both.
      set loads {}
      foreach other $inside {
        if {[$other is_load]} { lappend loads $other }
      }
      set drivers {}
      foreach other $outside {
        if {[$other is_driver] || [$other is_top_level_port]} { lappend drivers $other }
      }
      set times [arrival $loads max]
      if {[llength $times]} {
        set late [ps [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
      }
      set times [arrival $drivers min]
      if {[llength $times]} {
        set early [ps [expr {[tcl::mathfunc::min {*}$times] - $mean}]]
      }
      set launch [registers $drivers in]
      set capture [registers $loads out]
    } else {
      set drivers {}
      foreach other $inside {
        if {[$other is_driver]} { lappend drivers $other }
      }
      set loads {}
      foreach other $outside {
        if {[$other is_load] || [$other is_top_level_port]} { lappend loads $other }
      }
      set times [required $drivers max]
      if {[llength $times]} {
        set late [ps [expr {$period + $mean - [dict get $uncertainty setup] - [tcl::mathfunc::min {*}$times]}]]
      }
      set times [required $loads min]
      if {[llength $times]} {
        set early [ps [expr {$mean + [dict get $uncertainty hold] - [tcl::mathfunc::max {*}$times]}]]
      }
      set launch [registers $drivers in]
      set capture [registers $loads out]
    }
    if {$status eq "timed" && $late eq "-" && $early eq "-"} {
      set status no_path
    }
    dict incr counts $status
    puts $figures [join [list port $tile $port $kind $status $late $early] \t]

    foreach from $launch {
      foreach to $capture {
        incr pairs
        set skew [expr {abs([dict get $latency $from] - [dict get $latency $to])}]
        if {$skew > $skew_worst} {
          set skew_worst $skew
          set skew_pair [list $from $to]
        }
      }
    }
  }
  puts $figures [join [list skew $tile [ps $skew_worst] $pairs {*}$skew_pair] \t]
  puts "flat: $tile: [join [lmap {key value} $counts {string cat "$value " [string map {_ " "} $key]}] {, }] ports"
}

step "worst paths"
puts $report "\nWorst setup and hold paths\n"
close $report
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT)
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT)

# The figures get their end line last and their name only then, so a
# session that stops early leaves none.
puts $figures [join [list end [llength $failures]] \t]
close $figures
file rename -force $::env(FLAT_FIGURES).part $::env(FLAT_FIGURES)

if {[llength $failures]} {
  puts "flat: $mode $corner FAIL, [llength $failures] problems"
  exit 1
}
puts "flat: $mode $corner figures written"
