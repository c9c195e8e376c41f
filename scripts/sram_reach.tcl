# Ports of a level whose paths meet an SRAM or register file without a
# register between, where its timing view carries their typical-only arcs

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
foreach netlist $::env(REACH_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(REACH_TOP)

set instances [get_cells -hierarchical -quiet -filter "ref_name =~ fake*" *]
if {![llength $instances]} {
  error "reach: no SRAM or register file in $::env(REACH_TOP)"
}
set found {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $::env(REACH_CLOCKS)} continue
  if {[get_property $port direction] eq "input"} {
    set reached [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
  } else {
    set reached [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
  }
  foreach pin $reached {
    if {[get_property [$pin instance] ref_name] in $macros} {
      lappend found $name
      break
    }
  }
}

set channel [open $::env(REACH_OUT) w]
puts $channel "top $::env(REACH_TOP)"
puts $channel "macros [llength $instances]"
puts $channel "ports [llength [concat [all_inputs] [all_outputs]]]"
foreach name $found {
  puts $channel "reaches $name"
}
close $channel
puts "reach: $::env(REACH_TOP): [llength $instances] macros, [llength $found] ports reach one"
