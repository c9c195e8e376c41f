# fme_tile, for placement and repair in the flow

# core clock
create_clock -name clk -period 1250 [get_ports clk]

# test_mode and scan_en carry no case analysis here, so that functional and
# shift paths are both timed at the core period and shift paths get hold repair.

source constraints/fme_tile/environment.sdc
source constraints/fme_tile/budgets.sdc
