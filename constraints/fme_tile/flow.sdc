# fme_tile, for placement and repair in the flow

# core clock
create_clock -name clk -period 1250 [get_ports clk]

# test_mode is held low as in functional use, because free it would open the
# reset bypass of the synchronizers as a crossing into every register.
set_case_analysis 0 [get_ports test_mode]

# scan_en carries no case analysis, so that shift paths are timed at the core
# period and get hold repair along with the functional ones.

# scan_en itself is a constant in both sign-off modes (0 in func, 1 in shift),
# so its setup at the core period would only make repair chain buffers across
# every flop's SE pin. Its hold stays timed.
set_false_path -setup -from [get_ports scan_en]

source constraints/fme_tile/environment.sdc
source constraints/fme_tile/budgets.sdc

# Flow only: 20 ps more hold margin on the input ports. With both corners
# loaded, at_mean_arrival picks a reference register that is not the one that
# sign-off picks at a single corner. In the third full pass the fast-corner
# reference at sign-off came 26 ps before a lane's capturing register, and 13
# input-port paths missed hold by up to 9.8 ps where the flow read +1.9 ps.
set_input_delay {*}$outside -min -20 \
  [get_ports {xi_credit* xi_rsp_* xt_req_* wr_valid wr_kind* wr_addr* wr_data* rs_credit rst_n scan_in*}]
