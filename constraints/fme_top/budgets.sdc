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
set_input_delay {*}$outside -max 500 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 600 $core_scan_out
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
