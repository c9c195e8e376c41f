# Tile abstract: LEF, and the timing view of one corner (CORNER) from the
# routed tile with its extracted parasitics
source flow/load.tcl
read_db $build/9_final.odb
design_settings
read_sdc constraints/$design/abstract.sdc
read_spef $build/9_final.spef

# The model as write_timing_model writes it; flow/view_margins.py writes the
# view from it, at the end of this session.
write_timing_model -library_name ${design}_$corner $build/${design}_${corner}_model.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}

# The top feeds the tile's clk pin earlier than its own registers by the
# tile's insertion delay at its boundary: the mean late clock arrival at the
# registers whose D an input port reaches, or whose Q reaches an output port,
# through combinational cells only (clock, scan and test ports left out).
proc boundary_registers {} {
  set found [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in {clk test_mode scan_en} || [string match scan_* $name]} continue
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
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set inst [$load getInst]
          set master [[$inst getMaster] getName]
          if {[string match SDF* $master]} {
            if {[[$load getMTerm] getName] eq "D"} { dict set found [$inst getName] 1 }
            continue
          }
          if {[[$inst getMaster] isBlock]} continue
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend todo [$out getNet] }
          }
        }
      } else {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} { dict set found [$inst getName] 1; continue }
        if {[[$inst getMaster] isBlock]} continue
        foreach in [$inst getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL"} { lappend todo [$in getNet] }
        }
      }
    }
  }
  return [dict keys $found]
}

set registers [boundary_registers]
if {[llength $registers] < 100} {
  error "abstract: only [llength $registers] boundary registers found"
}
set sum 0.0
foreach name $registers {
  set sum [expr {$sum + [get_property [get_pins $name/CLK] arrival_max_rise]}]
}
set latency [expr {$sum / [llength $registers]}]
puts [format "abstract: %d boundary registers, mean late clock arrival %.1f ps at %s" \
  [llength $registers] $latency $corner]
set fh [open $build/${design}_$corner.latency w]
puts $fh [format %.1f $latency]
close $fh

# The margins that the model leaves out (flow/view_margins.tcl), with the
# outputs taken at each load of the model's tables
set channel [open $build/${design}_${corner}_model.lib]
set model [read $channel]
close $channel
if {![regexp {lu_table_template\(template_1\)\s*\{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]*)"\)} $model -> loads]} {
  error "abstract: the model's template_1 is not a table of output load"
}
source flow/view_margins.tcl
view_margin_figures $build/${design}_${corner}_margins.csv [string map {, " "} $loads]
if {[catch {exec $::env(PYTHON_EXE) flow/view_margins.py --model $build/${design}_${corner}_model.lib \
      --figures $build/${design}_${corner}_margins.csv --out $build/${design}_$corner.lib} message]} {
  error "abstract: $message"
}
puts $message
