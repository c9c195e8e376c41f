# fme_tile, functional mode

# core clock
create_clock -name clk -period 1250 [get_ports clk]

# Test controls are held low in functional use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/fme_tile/environment.sdc
source constraints/fme_tile/budgets.sdc
