# fme_top, for placement and repair in the flow

# core clock
create_clock -name clk -period 1250 [get_ports clk]

# APB clock, asynchronous to clk
create_clock -name pclk -period 10000 [get_ports pclk]

# test_mode and scan_en carry no case analysis here, so that functional and
# shift paths are both timed and shift paths get hold repair.

source constraints/fme_top/environment.sdc
source constraints/fme_top/crossings.sdc
source constraints/fme_top/budgets.sdc
