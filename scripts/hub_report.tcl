# Stall hub to every stall endpoint, and the lane clock gates' clock

# The B step adds a release stall at the hub's spare input, which arrives with
# 4.6 ns of the rasterizer's budget gone. Each endpoint must therefore be reached
# from the hub within the plan's budget: 3.0 ns to a clock gate's enable, 4.6 ns
# to a flop or SRAM pin. The fetch and LISTS_FULL take the banks' flags before the
# spare input, so they are not endpoints of the hub's output.
set gate_limit 3.0
set flop_limit 4.6
set database [expr {[info exists ::env(HUB_DATABASE)] ? $::env(HUB_DATABASE) : "$::env(FLOW_DIR)/3_place.odb"}]

package require json
source flow/load.tcl
read_db $database
read_sdc constraints/func.sdc
source flow/max_rc.tcl

# Extract a routed database as sign-off does at ss, and estimate a placed one
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed} {
    foreach {cut ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $cut] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
    set spef [file rootname $database]_hub.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
    puts "hub_report: extracted $routed routed nets"
} else {
    estimate_parasitics -placement
}

# Take the hub output's worst arrival
set hub u_stall_hub/u_stall_or/X
sta::redirect_string_begin
report_checks -through [get_pins $hub] -format json
set checks [dict get [json::json2dict [sta::redirect_string_end]] checks]
set hub_arrival ""
foreach point [dict get [lindex $checks 0] source_path] {
    if {[dict get $point pin] eq $hub} {
        set hub_arrival [dict get $point arrival]
    }
}
if {$hub_arrival eq ""} {
    error "hub_report: no timed path through $hub"
}

# Measure every endpoint behind the hub
set ends [find_timing_paths -through [get_pins $hub] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set failed 0
set counts [dict create gate 0 other 0]
set worst [dict create gate 0.0 other 0.0]
foreach path_end $ends {
    set pin [get_full_name [[$path_end path] pin]]
    set delay [expr {([$path_end data_arrival_time] - $hub_arrival) * 1e9}]
    set kind [expr {[string match */GATE $pin] ? "gate" : "other"}]
    set limit [expr {$kind eq "gate" ? $gate_limit : $flop_limit}]
    dict incr counts $kind
    if {$delay > [dict get $worst $kind]} {
        dict set worst $kind $delay
    }
    if {$delay > $limit} {
        incr failed
        puts [format "hub_report: FAIL %s %.3f ns over %.1f ns" $pin $delay $limit]
    }
}
puts [format "hub_report: %d clock-gate enables, worst %.3f ns (limit %.1f)" \
    [dict get $counts gate] [dict get $worst gate] $gate_limit]
puts [format "hub_report: %d other endpoints, worst %.3f ns (limit %.1f)" \
    [dict get $counts other] [dict get $worst other] $flop_limit]
# Expect every lane clock gate and each of its copies behind the hub
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]] && [string match */u_clock_gate/* [$inst getName]]} {
        incr gates
    }
}
if {[dict get $counts gate] != $gates} {
    error "hub_report: [dict get $counts gate] clock-gate enables behind the hub, but the design has $gates lane clock gates"
}

# The budget takes each clock gate's clock as at most 1.0 ns ahead of the mean
# register arrival at ss. Measured as sign-off measures the registers' arrival:
# each register's active edge, midway between early and late, with the clock
# propagated.
set ahead_limit 1.0
set early 0
set_propagated_clock [all_clocks]
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
if {![dict exists $registers core_clk]} {
    error "hub_report: core_clk reaches no register"
}
set latencies [lmap {pin corners} [dict get $registers core_clk] { lindex $corners 1 }]
set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies] * 1e9}]
set aheads {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *__sdlclkp_* [[$inst getMaster] getName]] || ![string match */u_clock_gate/* [$inst getName]]} {
        continue
    }
    set pin [get_pins [$inst getName]/CLK]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times core_clk]} {
        error "hub_report: no core_clk arrival at [$inst getName]/CLK"
    }
    set ahead [expr {$mean - [lindex [dict get $times core_clk] 1] * 1e9}]
    lappend aheads $ahead
    if {$ahead > $ahead_limit} {
        incr early
        puts [format "hub_report: FAIL %s/CLK %.3f ns ahead of the mean register arrival, over %.1f ns" [$inst getName] $ahead $ahead_limit]
    }
}
set aheads [lsort -real $aheads]
puts [format "hub_report: %d lane clock-gate clock pins %.3f to %.3f ns ahead of the mean register arrival %.3f ns (limit %.1f)" \
    [llength $aheads] [lindex $aheads 0] [lindex $aheads end] $mean $ahead_limit]
if {$failed || $early} {
    error "hub_report: $failed endpoints over their limit, $early clock-gate clock pins over $ahead_limit ns ahead"
}
puts "hub_report: pass"
