# fme_top, functional mode

# core clock
create_clock -name clk -period 1250 [get_ports clk]

# APB clock, asynchronous to clk
create_clock -name pclk -period 10000 [get_ports pclk]

# Test controls are held low in functional use.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/fme_top/environment.sdc
source constraints/fme_top/crossings.sdc
# scan port budgets in ps (input, output): outside share of the cycle for ports that only scan shift uses
set scan_port_budget {100 100}
source constraints/fme_top/budgets.sdc
