# One mode's constraints of a level (MODE), read against its routed database
# and written out whole, so that they stand without the procedures they source
source flow/load.tcl
if {$design eq "fme_top"} {
  foreach corner $::env(CORNERS) {
    read_liberty -corner $corner $::env(TILE_VIEWS)/fme_tile_$corner.lib
  }
}
read_db $build/9_final.odb
design_settings
read_spef $build/9_final.spef

# With both corners loaded, each port budget counts from the register that
# lies nearest the mean clock arrival at both, where sign-off picks one at
# each corner.
set mode $::env(MODE)
set ::clock_tree_built 1
read_flow_sdc
set written $::env(HANDOFF_SDC)
write_sdc -no_timestamp $written.new

set channel [open $written.new]
set body [read $channel]
close $channel
file delete $written.new
set channel [open $written w]
puts $channel "# $design, $mode mode: constraints/$design/$mode.sdc and the files it sources,"
puts $channel "# as read against the routed layout (written by scripts/handoff_sdc.tcl)"
puts -nonewline $channel $body
close $channel
