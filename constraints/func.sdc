# Functional mode

# Core clock, twice the pixel clock
create_clock -name core_clk -period 11.574 [get_ports core_clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Register-port clock, asynchronous to the core
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 1.0 [get_clocks reg_clk]

# Scan mode off, so the resets pass their synchronizers
set_case_analysis 0 [get_ports scan_mode]

# Shift off, so the clock gates follow their enables and flops take their functional data
set_case_analysis 0 [get_ports scan_en]

# Paths count from the project root, where every tool runs
source constraints/block.sdc
