# Abstract of fme_top for the chip: LEF, and the timing view and clock
# insertion delay of one corner (CORNER), each tile by its view at that corner
source flow/load.tcl
read_liberty $::env(TILE_VIEWS)/fme_tile_$corner.lib
read_db $build/9_final.odb
design_settings

# The view is written as the tile's are: no driving cell, since
# write_timing_model would count its delay into every arc, and no derate,
# since the chip derates the block itself.
set constraints $::env(HANDOFF_WORK)/fme_top_abstract.sdc
set channel [open $constraints w]
puts $channel "# fme_top, for writing its timing views (written by flow/top_abstract.tcl)"
puts $channel {
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Held low as in functional use: free, test_mode opens the reset
# synchronizers' bypass into every register.
set_case_analysis 0 [get_ports test_mode]

source constraints/fme_top/crossings.sdc
}
close $channel
strict_sdc_names
read_sdc $constraints
relaxed_sdc_names
read_spef $build/9_final.spef

set out $::env(HANDOFF_OUT)
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# insertion delay: the mean late arrival of clk at the top's own registers
set sum 0.0
set count 0
foreach pin [all_registers -clock_pins -clock clk] {
  set master [get_property [$pin instance] ref_name]
  if {$master eq "fme_tile" || $master in $::env(MACROS)} continue
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
if {$count < 1000} {
  error "top abstract: only $count registers on clk"
}
set latency [expr {$sum / $count}]
puts [format "top abstract: %d registers, mean late clock arrival %.1f ps at %s" $count $latency $corner]
set channel [open $out/${design}_$corner.latency w]
puts $channel [format %.1f $latency]
close $channel
