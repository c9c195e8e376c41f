# Port budgets of fme_top, against the mean clock arrival at its registers

source /opt/signoff/sdc.tcl

# core clock ports
set outside [at_mean_arrival clk]

# query stream
set_input_delay {*}$outside -max 500 [get_ports {qry_tvalid qry_tdata* qry_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {qry_tvalid qry_tdata* qry_tlast}]
set_output_delay {*}$outside -max 600 [get_ports qry_tready]
set_output_delay {*}$outside -min 0 [get_ports qry_tready]

# load stream
set_input_delay {*}$outside -max 500 [get_ports {ld_tvalid ld_tdata* ld_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {ld_tvalid ld_tdata* ld_tlast}]
set_output_delay {*}$outside -max 600 [get_ports ld_tready]
set_output_delay {*}$outside -min 0 [get_ports ld_tready]

# result stream
set_input_delay {*}$outside -max 500 [get_ports res_tready]
set_input_delay {*}$outside -min 0 [get_ports res_tready]
set_output_delay {*}$outside -max 600 [get_ports {res_tvalid res_tdata* res_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {res_tvalid res_tdata* res_tlast}]

# through-bus
set_input_delay {*}$outside -max 560 [get_ports thru_in_*]
set_input_delay {*}$outside -min 0 [get_ports thru_in_*]
set_output_delay {*}$outside -max 690 [get_ports thru_out_*]
set_output_delay {*}$outside -min 0 [get_ports thru_out_*]

# test controls and the core-clock scan chains (tiles 0 to 63, top 64 to 72)
set_input_delay {*}$outside -max 500 [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en}]
set core_chains {}
for {set chain 0} {$chain < 73} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {string cat "scan_in\[" $chain "\]"}]]
set core_scan_out [get_ports [lmap chain $core_chains {string cat "scan_out\[" $chain "\]"}]]
# The scan ports sit on the south edge, and a chain's link to them can span
# the die. The tester drives and samples them only in scan shift, at 10 ns,
# where they take the stream budgets (500 ps in, 600 ps out). With scan_en
# at 0 in func mode, scan_in reaches only the unselected input of the scan
# multiplexers and scan_out carries a register that nothing samples, so
# there (and in the flow, which times shift paths at the core period) they
# take 100 ps of the cycle outside, as the mode file sets.
if {![info exists scan_port_budget]} {
  error "budgets: the mode file sets scan_port_budget before sourcing the budgets"
}
lassign $scan_port_budget scan_input_max scan_output_max
set_input_delay {*}$outside -max $scan_input_max $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max $scan_output_max $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# APB clock ports
set outside [at_mean_arrival pclk]

# APB
set_input_delay {*}$outside -max 4500 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$outside -max 4500 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# APB-clock scan chain
set_input_delay {*}$outside -max 4500 [get_ports {scan_in[73]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[73]}]
set_output_delay {*}$outside -max 4500 [get_ports {scan_out[73]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[73]}]
