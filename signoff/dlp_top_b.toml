# Display-list processor and tile binner, B stepping: sign-off configuration
include = "signoff/dlp_top.limits.toml"

# The patched sources, which make b-sources writes
design = "$b_source/design.json"

# About 70,000 cells and nine SRAMs on a 7 mm2 die: every tool gets twice its time-out
patience = 2

[vars]
b_source = "build/b/src"
flow = "build/flow"
flow_b = "build/flow_b"

# The B database, its GDS, and the patched RTL synthesized as the A step's was, which
# the equivalence check proves the B database against
[files]
synth = "$flow_b/dlp_top_b.v"
odb = "$flow_b/6_final.odb"
gds = "$flow_b/6_final.gds"

# Metal-only change of the A step's routed database
[frozen]
start = "$flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["li1"]
except = ["spare_80_flop_1"]
reason = "release_d2 is the placed spare scan flop spare_80_flop_1, which the edit picked for its free pin access (88.8 um from release_d1, scored 1.78 against 2.94 for the nearest, spare_97_flop_0) on run r15's final database, whose clock pin, tied low in the A step, joins the ungated core_clk leaf net clock_leaf_339_net, which gains it as a sink while no clock cell changes; the stack flag stays on the spare register's own bit-7 flop"

# No placed cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Release stall of the B-step testbench run: three cycles with SPARE bit 0 set, none with it clear
[[goal]]
figure = "bench_release_stall_cycles"
min = 3
max = 3

[[goal]]
figure = "bench_release_stall_cycles_clear"
max = 0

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

# Clock-domain crossings, as the interface specification's register port gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_regport.host_req", "u_regs.core_ack"]
reason = "the register request and its acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "asserted asynchronously from outside, released through the core's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.stage1", "u_reg_reset.stage2"]
modes = ["func"]
reason = "asserted asynchronously from outside, released through the register port's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regport.host_addr", "u_regport.host_wdata", "u_regport.host_write"]
reason = "held in registers that change only when a request starts, and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata"]
to = ["u_regport.reg_rdata"]
reason = "held while the acknowledge is high, and taken by the register port only after the synchronized acknowledge"

# Outputs that the interface specification fixes
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]"]
reason = "bursts read whole 64-bit words, so every read address is 8-byte aligned"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "a burst is at most 8 beats, so ARLEN is at most 7"

[[allow]]
what = "constant_output"
names = ["rast_rsp_data[0]", "rast_rsp_data[1]", "rast_rsp_data[2]"]
reason = "an entry is the byte address of a 64-bit command word, with bits [2:0] zero"

# Only bit 1 of RRESP tells an error: SLVERR and DECERR have it set, OKAY and EXOKAY clear
[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]"]
reason = "bit 1 alone separates SLVERR and DECERR from OKAY and EXOKAY"
