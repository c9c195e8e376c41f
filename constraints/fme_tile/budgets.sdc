# Port budgets of fme_tile, against the mean clock arrival at its registers

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# The outside takes 48% of the mode's clock period at every port: 600 ps of
# the 1.25 ns core clock, and 4.8 ns of the 10 ns clock of scan shift, where
# the top's scan chain links from its south edge to a tile take up to 1.5 ns.
set outside_max [expr {0.48 * [get_property [get_clocks clk] period]}]

# crossbar initiator
set inputs [get_ports {xi_credit* xi_rsp_*}]
set_input_delay {*}$outside -max $outside_max $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports xi_req_*]
set_output_delay {*}$outside -max $outside_max $outputs
set_output_delay {*}$outside -min -35 $outputs

# crossbar target
set inputs [get_ports xt_req_*]
set_input_delay {*}$outside -max $outside_max $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {xt_rsp_data*}]
set_output_delay {*}$outside -max $outside_max $outputs
set_output_delay {*}$outside -min -35 $outputs

# write bus
set inputs [get_ports {wr_valid wr_kind* wr_addr* wr_data*}]
set_input_delay {*}$outside -max $outside_max $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports wr_credit*]
set_output_delay {*}$outside -max $outside_max $outputs
set_output_delay {*}$outside -min -35 $outputs

# results
set inputs [get_ports rs_credit]
set_input_delay {*}$outside -max $outside_max $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports {rs_valid rs_last rs_data*}]
set_output_delay {*}$outside -max $outside_max $outputs
set_output_delay {*}$outside -min -35 $outputs

# Reset and test controls come from the spine's registers like any other
# input. Under case analysis the test controls have no paths.
set inputs [get_ports {rst_n test_mode scan_en}]
set_input_delay {*}$outside -max $outside_max $inputs
set_input_delay {*}$outside -min 0 $inputs

# scan chains
set inputs [get_ports scan_in*]
set_input_delay {*}$outside -max $outside_max $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports scan_out*]
set_output_delay {*}$outside -max $outside_max $outputs
set_output_delay {*}$outside -min -35 $outputs
