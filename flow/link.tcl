# Link the synthesized netlist and check it against every mode's constraints
source flow/load.tcl

read_verilog $build/1_synth.v
link_design $design
design_settings

# Each mode's SDC must match every name it uses. Later files redefine the
# clocks and port delays, but case analysis stays until it is unset, so the
# flow's own SDC is read last after unsetting it.
foreach mode {func shift} {
  strict_sdc_names
  read_sdc constraints/$design/$mode.sdc
  relaxed_sdc_names
  puts "constraints: $mode.sdc matched"
}
unset_case_analysis [get_ports {test_mode scan_en}]
strict_sdc_names
read_sdc $::env(FLOW_SDC)
relaxed_sdc_names
check_constraints

# ABC's fanout buffers go; repair_design buffers again after placement.
remove_buffers

# Every port gets its own buffer, placed at the pin. buffer_ports passes over
# inputs under case analysis: the flow's SDC holds test_mode, and the shift
# mode's holds the resets, so the case analysis is taken off first (the third
# full pass left preset_n and test_mode without a port buffer).
unset_case_analysis [get_ports -quiet {test_mode rst_n preset_n}]
buffer_ports -inputs -outputs

write_db $build/2_1_link.odb
