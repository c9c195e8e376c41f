# Electrical repair, detailed placement and the placement reports
source flow/load.tcl
load_database $build/4_gpl.odb

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# The bank row blocks M2 and M4, and the global router keeps a net within
# its pins' bounding box, so bank nets with pins in more than one channel
# (shared write data and address, read data bound for the mux east of the
# row) were routed straight across the SRAMs: 8,800 overflows at the first
# tile run. Every such pin gets a buffer at the mouth of its SRAM's channel,
# below the row, so the nets meet below the row and each branch climbs its
# own channel. The east bank's read data needs none, since its channel opens
# onto the mux.
if {$design eq "fme_tile"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set banks [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
  set east_edge 0
  foreach cell $banks {
    set east_edge [expr {max($east_edge, [[[sta::sta_to_db_inst $cell] getBBox] xMax])}]
  }
  set mouth_count 0
  foreach cell $banks {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set east_bank [expr {[$box xMax] == $east_edge}]
    # MY turns the pin edge east, so the channel lies east of the SRAM.
    # below the keep-out at the pin corner (flow/macros.py)
    set mouth [list [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMin] / double($dbu) - 6.0}]]
    foreach sta_pin [get_pins -of_objects $cell] {
      set iterm [sta::sta_to_db_pin $sta_pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
      if {[[$iterm getMTerm] getName] eq "clk"} continue
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} continue
        insert_buffer -buffer_cell $::env(BANK_BUFFER) -net [get_nets -of_objects $sta_pin] \
          -load_pins $sta_pin -location $mouth \
          -buffer_name bank_mouth_$mouth_count -net_name bank_mouth_net_$mouth_count
      } elseif {!$east_bank} {
        insert_buffer -buffer_cell $::env(BANK_BUFFER) -net [get_nets -of_objects $sta_pin] \
          -location $mouth -buffer_name bank_mouth_$mouth_count -net_name bank_mouth_net_$mouth_count
      } else {
        continue
      }
      incr mouth_count
    }
  }

  # insert_buffer leaves the new cells' supply pins open, and global_connect
  # passes over them.
  foreach cell [get_cells bank_mouth_*] {
    set inst [sta::sta_to_db_inst $cell]
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
  }
  puts "place: $mouth_count bank pins buffered at their channel mouths"
}

# repair_design passes over a net under case analysis, and the flow's SDC
# holds test_mode: in the third full pass its net reached the clock gates' SE
# pins with a 21 ns slew. It is repaired with the case analysis off.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHI*/H] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELO*/L] 0]

set_placement_padding -global -left 1 -right 1
# Timing-driven global placement leaves some of its buffers inside the bank
# channels, up to 84 um from the nearest row outside them.
detailed_placement -max_displacement {100 100}
optimize_mirroring
check_placement -verbose

global_connect
estimate_parasitics -placement
check_stage

# reports
set reports $build/reports
report_design_area
sta::redirect_file_begin $reports/place_setup.rpt
report_tns
report_wns
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
sta::redirect_file_end

sta::redirect_file_begin $reports/place_design.rpt
report_design_area
report_cell_usage -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_tns
report_wns

write_db $build/5_place.odb
write_verilog $build/5_place.v
