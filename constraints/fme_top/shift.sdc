# fme_top, scan shift mode

# both clocks shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Shift holds both test controls high, which forces every clock gate on.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Both resets are held inactive while the chains shift. With test_mode high
# the synchronizers are bypassed, so a reset pin would otherwise reach the
# registers and apb_pready as data within the reset's one-period bound.
set_case_analysis 1 [get_ports {rst_n preset_n}]

source constraints/fme_top/environment.sdc
source constraints/fme_top/crossings.sdc
# scan port budgets in ps (input, output): the stream budgets, since the tester shifts through them
set scan_port_budget {500 600}
source constraints/fme_top/budgets.sdc
