# Display-list processor and tile binner: sign-off limits of the specification.
kind = "block"
kit = "sky130hd"
cells = 74000                # ceiling: twice the planned 37,000 cells as placed

[limits]
ir_drop_pct = 3.0            # static drop on each rail, at the workload's power

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
# Each SRAM is taken at 8 mW on top of its own Liberty figures.
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Core clock, 86.4 MHz, twice the pixel clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.574
uncertainty_ns = [0.05, 0.35]

# Register-port clock, 25 MHz, asynchronous to the core clock
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [1.0, 1.0]

# Scan shift at 20 MHz on both clock ports
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "reg_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [1.0, 1.0]

# AXI4 read manager, to a distant fabric
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 6.3]
output_ns = [0.0, 6.3]
against = "mean"

# Rasterizer port, abutting
[[timing.port]]
name = "rast_*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
against = "mean"

# Register port, on the register-port clock
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_rdata", "reg_ack"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "mean"

# Drivers and loads in every mode
[[timing.port]]
name = ["m_axi_*", "reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_rdata", "reg_ack"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

[[timing.port]]
name = "rast_*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# Throughput on the sustained workload
[[goal]]
figure = "bench_triangle_cycles"
max = 4.0

[[goal]]
figure = "bench_appends_per_cycle"
min = 4.0

# Outline at RTL freeze: cells, taps and the nine SRAMs at 46% utilization, 1.4:1
[[goal]]
figure = "die_area_um2"
max = 7150000
