# Ports, derates and crossings of both modes

# Port groups
set axi_inputs [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}]
set axi_outputs [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arlen[*] m_axi_rready}]
set rast_inputs [get_ports {rast_req_valid rast_req_tile[*] rast_rsp_ready rast_release}]
set rast_outputs [get_ports {rast_req_ready rast_rsp_valid rast_rsp_data[*] rast_rsp_last rast_rsp_empty rast_slot_valid}]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_rdata[*] reg_ack}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set reg_scan_inputs [get_ports {scan_in[7]}]
set reg_scan_outputs [get_ports {scan_out[7]}]
set resets [get_ports {core_rst_n reg_rst_n}]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [concat $axi_outputs $reg_outputs $core_scan_outputs $reg_scan_outputs]
set_load 0.010 $rast_outputs

# Keep slews inside the cells' characterized range. The SRAMs' own 0.04 ns limit on
# address and mask pins is left out of the flow's Liberty and is held to this value instead.
set_max_transition 0.75 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their delays get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# AXI4 read manager, to a distant fabric
set_input_delay {*}$core_outside -max 6.3 $axi_inputs
set_input_delay {*}$core_outside -min 0.0 $axi_inputs
set_output_delay {*}$core_outside -max 6.3 $axi_outputs
set_output_delay {*}$core_outside -min 0.0 $axi_outputs

# Rasterizer, abutting
set_input_delay {*}$core_outside -max 4.6 $rast_inputs
set_input_delay {*}$core_outside -min 0.0 $rast_inputs
set_output_delay {*}$core_outside -max 4.6 $rast_outputs
set_output_delay {*}$core_outside -min 0.0 $rast_outputs

# Register port
set_input_delay {*}$reg_outside -max 20.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 20.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# Scan chains, chain 7 on the register-port clock
set_input_delay {*}$core_outside -max 5.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 5.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$reg_outside -max 5.0 $reg_scan_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_scan_inputs
set_output_delay {*}$reg_outside -max 5.0 $reg_scan_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_scan_outputs

# Resets are asserted asynchronously from outside. Bound their wire to the reset
# synchronizers (and in shift mode to every flop) instead of timing them to a clock.
set_max_delay 10.0 -ignore_clock_latency -from $resets

# An asynchronous reset has no hold relation to either clock
set_false_path -hold -from $resets

# The register-port handshake crosses through two-flop synchronizers, with address,
# data and read data held in registers while the request or acknowledge is seen.
# Bound each crossing wire to one core cycle, so the held words settle before the
# synchronized strobe that qualifies them.
set_max_delay 11.574 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Crossing into the core: the clocks are asynchronous, so hold has no meaning
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Crossing back to the register port, bounded like the request
set_max_delay 11.574 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Crossing back: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
