# Display-list processor and tile binner: sign-off configuration
include = "signoff/dlp_top.limits.toml"
design = "design.json"

# About 70,000 cells and nine SRAMs on a 7 mm2 die: every tool gets twice its time-out
patience = 2

# The flow's folder; another run's with -D flow=build/NAME
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_2_yosys.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# The run-time view gives each input pin a gate area for the antenna rules
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan flops replace plain ones in the flow, and the chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan replacement and stitching are flow stages after synthesis; the RTL ties scan_out low"

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM's Liberty limits its address and mask pins to 0.04 ns, which no cell meets; they are held to the SDC's max transition"

# Drivers of the clock, reset and test pins, which the limits leave out
[[timing.port]]
name = ["core_clk", "reg_clk", "core_rst_n", "reg_rst_n", "scan_mode", "scan_en", "scan_in", "scan_out"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# Scan chains, in both modes
[[timing.port]]
name = ["scan_in", "scan_out"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Functional ports keep their budgets in shift mode
[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 6.3]
output_ns = [0.0, 6.3]

[[timing.port]]
name = "rast_*"
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_rdata", "reg_ack"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
