# Route named nets again

source flow/load.tcl
read_stage 5_3_eco
set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# Remove the wires of the nets in REROUTE_NETS and route them from a new global
# route. On m4 the ECO's route left clock_register_0_net, a trunk net whose
# double-width rule the global router had dropped for congestion (GRT-0273), in two
# pieces without a marker, and sign-off found the open.
set names $::env(REROUTE_NETS)
set_routing_layers -signal met1-met5 -clock met3-met5
foreach layer {met1 met2 met3 met4 met5} adjustment {0.0 0.0 0.0 0.0 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "reroute: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "reroute: wires of $name removed"
}
global_route -end_incremental -allow_congestion

# Route to the router's 16th round
set start [clock seconds]
detailed_route -output_drc $reports/reroute_drc.rpt -verbose 1 -droute_end_iter 16
puts "reroute: detailed route took [expr {[clock seconds] - $start}] s, [count_violations $reports/reroute_drc.rpt] markers"
foreach name $names {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "reroute: $name has no wire after the route"
    }
}
write_stage 5_4_reroute
