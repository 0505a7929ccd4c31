# Scan shift mode

# Both clocks at the tester's 20 MHz
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.0 [get_clocks reg_clk]
set_clock_uncertainty -hold 1.0 [get_clocks reg_clk]

# Scan mode on, so the reset pins reach the flops directly
set_case_analysis 1 [get_ports scan_mode]

# Shift on, so every clock gate is open and the flops take their scan inputs
set_case_analysis 1 [get_ports scan_en]

# Paths count from the project root, where every tool runs
source constraints/block.sdc
