# Figures for the margins that write_timing_model leaves out of a block's
# timing view (sourced at the end of flow/abstract.tcl, in the view's own
# session, after the model and the latency are written)
#
# The model is written from constraints/BLOCK/abstract.sdc: a propagated
# ideal clock, no driving cell and no derate. Two things are then missing
# from it, and the top's timing through the view read input hold up to
# 32.8 ps and early clock to output up to 29.7 ps better than flat timing
# in the rebuild run:
# - the block's own on-chip variation. The top derates the view's delay
#   arcs as its own cells, but not its setup and hold arcs, which hold the
#   block's clock and data paths behind a pin undereated.
# - the early arrival. Each clock-to-output arc holds a late figure, while
#   the earliest arrival is lower (the fall of an inverting scan flop, the
#   smaller pin capacitances of early timing).
# This step writes, for each signal pin, the figures that
# flow/view_margins.py adds to the model:
#   input:  hold and setup slack with the pin's data at the clock edge,
#           without and with the block's derates (constraints/BLOCK/
#           environment.sdc), at the budget's driver
#   output: the earliest arrival of each transition at the pin, under the
#           model's own conditions (ideal clock, no derate), at each load
#           of the model's clock-to-output tables
# Every figure is in ps. A pin without a path (a constant, or a port that
# only reaches a clock gate's test input) gets none.

proc view_margin_arrival {port rf} {
  set path [find_timing_paths -${rf}_to $port -path_delay min]
  if {$path eq ""} { return "" }
  return [get_property [lindex [get_property $path points] end] arrival]
}

proc view_margin_slack {port min_max} {
  set path [find_timing_paths -from $port -path_delay $min_max]
  if {$path eq ""} { return "" }
  return [get_property $path slack]
}

proc view_margin_figures {out loads} {
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ne "clk"} { lappend data_inputs $port }
  }

  # outputs, under the model's conditions, at each load of its tables
  set_output_delay 0 -clock clk [all_outputs]
  set rows {}
  foreach load $loads {
    set_load $load [all_outputs]
    foreach port [all_outputs] {
      set rise [view_margin_arrival $port rise]
      set fall [view_margin_arrival $port fall]
      if {$rise eq "" && $fall eq ""} continue
      lappend rows [list [get_name $port] output $load $rise $fall "" "" "" ""]
    }
  }

  # inputs, in the block's sign-off environment, derated and not
  source constraints/$::design/environment.sdc
  set_input_delay 0 -clock clk $data_inputs
  set derated {}
  foreach port $data_inputs {
    dict set derated [get_name $port] [list [view_margin_slack $port min] [view_margin_slack $port max]]
  }
  foreach early_late {early late} {
    set_timing_derate -$early_late 1.0 -cell_delay
    set_timing_derate -$early_late 1.0 -net_delay
    set_timing_derate -$early_late 1.0 -cell_delay $typical_only
  }
  foreach port $data_inputs {
    set name [get_name $port]
    lassign [dict get $derated $name] hold_derated setup_derated
    set hold [view_margin_slack $port min]
    set setup [view_margin_slack $port max]
    if {$hold eq "" && $setup eq ""} continue
    lappend rows [list $name input "" "" "" $hold $hold_derated $setup $setup_derated]
  }

  set channel [open $out w]
  puts $channel "pin,direction,load_ff,early_rise_ps,early_fall_ps,hold_slack_ps,hold_slack_derated_ps,setup_slack_ps,setup_slack_derated_ps"
  foreach row $rows {
    puts $channel [join $row ,]
  }
  close $channel
  puts "abstract: [llength $rows] rows of view margin figures in $out"
}
