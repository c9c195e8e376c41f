# fme_top, scan shift mode

# both clocks shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# Shift holds both test controls high, which forces every clock gate on.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/fme_top/environment.sdc
source constraints/fme_top/crossings.sdc
source constraints/fme_top/budgets.sdc
