# Reports on the placed design

source flow/load.tcl
read_stage 3_place

set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# Congestion from a global route, which also gives the wires for timing
set_routing_layers -signal met1-met5 -clock met3-met5
set start [clock seconds]
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
puts "report: global route took [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing

# Size as placed
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr cells
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
}
puts [format "report: %d cells placed, %.0f um2, taps and SRAMs aside" $cells $cell_area]
report_design_area

# Worst paths by class at the slow corner
proc worst {label args} {
    puts "report: ---- $label"
    report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
        -digits 3 {*}$args
}
worst "throttle loop, through the stall hub" -through [get_pins u_stall_hub/u_stall_or/X]
worst "throttle loop, to the bank chip selects" -through [get_pins u_stall_hub/u_stall_or/X] \
    -to [get_pins -hierarchical {*u_macro/csb0}]
worst "half-cycle read of the pointer SRAM" -through [get_pins {u_pointer_sram/u_macro/dout1[*]}]
worst "half-cycle read of the banks" -through [get_pins -hierarchical {g_bank*u_macro/dout1[*]}]
worst "setup multipliers" -to [get_cells u_setup/*]
worst "edge tests in the lanes" -from [get_cells u_traverse/*] -to [get_cells -hierarchical {g_lane*.u_lane/*}]
worst "AXI4 inputs" -from [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast}]
worst "AXI4 outputs" -to [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arlen[*] m_axi_rready}]
worst "rasterizer inputs" -from [get_ports {rast_req_valid rast_req_tile[*] rast_rsp_ready rast_release}]
worst "rasterizer outputs" -to [get_ports {rast_req_ready rast_rsp_valid rast_rsp_data[*] rast_rsp_last rast_rsp_empty rast_slot_valid}]
worst "register port" -from [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
worst "whole design"

# Hub to lane clock gates: the wire and buffers from the hub's final OR to each
# gate's enable, and the slack of the gate's own check against its clock pin
package require json
puts "report: ---- hub to lane clock-gate enables"
set hub_output u_stall_hub/u_stall_or/X
set lanes [llength [get_cells -hierarchical {g_lane*.u_lane/u_clock_gate/u_gate}]]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set gate_pin "g_lane\[$lane\].u_lane/u_clock_gate/u_gate/GATE"
    sta::redirect_string_begin
    report_checks -through [get_pins $hub_output] -to [get_pins $gate_pin] -format json
    set paths [dict get [json::json2dict [sta::redirect_string_end]] checks]
    set path [lindex $paths 0]
    set leave ""
    set reach ""
    foreach point [dict get $path source_path] {
        if {[dict get $point pin] eq $hub_output} {
            set leave [dict get $point arrival]
        }
        set reach [dict get $point arrival]
    }
    puts [format "report: hub to lane %d gate enable %.3f ns, slack at the gate %.3f ns" $lane \
        [expr {($reach - $leave) * 1e9}] [expr {[dict get $path slack] * 1e9}]]
}

# Instances for the picture, taps aside
set table [open $reports/instances.csv w]
puts $table "name,kind,x0,y0,x1,y1"
set die [$block getDieArea]
puts $table "die,die,[$die xMin],[$die yMin],[$die xMax],[$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set box [$inst getBBox]
    set kind [expr {[$master isBlock] ? "block" : "cell"}]
    puts $table "[string map {\\ {}} [$inst getName]],$kind,[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
}
close $table
