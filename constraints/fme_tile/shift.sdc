# fme_tile, scan shift mode

# core clock, shifting at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]

# Shift holds both test controls high, which forces every clock gate on.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/fme_tile/environment.sdc
source constraints/fme_tile/budgets.sdc
