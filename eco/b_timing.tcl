# Release path of the B step

# The release stall enters the hub's spare input 4.6 ns into the cycle. The plan
# holds every stall endpoint to a budget from the hub: 3.0 ns to a lane clock
# gate's enable and 4.6 ns to any other endpoint.
set gate_limit 3.0
set other_limit 4.6

package require json
source flow/load.tcl
set b_dir $::env(B_DIR)
set reports $b_dir/reports
file mkdir $reports
set ::clock_tree_built 1
set database $b_dir/6_final.odb
if {[info exists ::env(B_TIMING_DATABASE)]} {
    set database $::env(B_TIMING_DATABASE)
}
puts "b_timing: reading $database"
read_db $database
read_sdc constraints/func.sdc
source flow/max_rc.tcl
set block [ord::get_db_block]

# Take the mode from the target, since a B database without the change must fail
# here and not be timed as a prepared path
set prepared [info exists ::env(B_TIMING_DATABASE)]
set changed [expr {[$block findNet release_d2] ne "NULL"}]
if {$prepared && $changed} {
    error "b_timing: $database already holds release_d2, so it is not an A-step database"
}
if {!$prepared && !$changed} {
    error "b_timing: $database has no release_d2, so the B step's change is not in it"
}
set label [expr {$prepared ? "a_release" : "b_release"}]

# Extract the routed wires with the kit's maximum rules, as sign-off does for the
# slow corner, and read the constraints again so that the port budgets count from
# the mean arrival on these wires
set start [clock seconds]
define_process_corner -ext_model_index 0 ss
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $reports/${label}_ss.spef

# Rename every net and cell whose flat name holds the hierarchy divider while the
# wires are read, and restore the names after the check below. A database without
# module instances (the B step's comes back through DEF) keeps such names, and the
# SPEF reader finds none of them, so their nets would be timed as ideal wires.
set restore {}
if {[llength [$block getModInsts]] == 0} {
    set spef $reports/${label}_ss_renamed.spef
    foreach object [concat [$block getNets] [$block getInsts]] {
        set name [$object getName]
        if {[string first / $name] < 0} {
            continue
        }
        set flat_name [string map {/ _hier_} $name]
        if {[$block findNet $flat_name] ne "NULL" || [$block findInst $flat_name] ne "NULL"} {
            error "b_timing: $flat_name is taken, so $name can't be renamed for the SPEF reader"
        }
        $object rename $flat_name
        lappend restore $object $name
    }
    puts "b_timing: no module instances, [expr {[llength $restore] / 2}] names with the divider renamed while the wires are read"
    write_spef $spef
} else {
    set spef $reports/${label}_ss.spef
}
read_spef $spef
if {[llength $restore]} {
    file delete $spef
}

# Check that every driver of a routed net has its extracted wires
proc driver_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL"} {
        return [$bterm getNet]
    }
    set divider [string last / $name]
    set inst [$::block findInst [string range $name 0 [expr {$divider - 1}]]]
    set iterm NULL
    if {$divider > 0 && $inst ne "NULL"} {
        set iterm [$inst findITerm [string range $name [expr {$divider + 1}] end]]
    }
    if {$iterm eq "NULL"} {
        error "b_timing: the parasitics report names $name, which is not a pin"
    }
    return [$iterm getNet]
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set bare {}
set unrouted 0
foreach line $annotation {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set net [driver_net $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        lappend bare $name
    } else {
        incr unrouted
    }
}
puts "b_timing: parasitics [join [lsearch -all -inline $annotation Found*] { }] $unrouted of the pins named are on no routed net"
if {[llength $bare]} {
    error "b_timing: FAIL [llength $bare] pins of routed nets lack all or part of their extracted wires,\
        among them [join [lrange $bare 0 9] {, }]"
}
foreach {object name} $restore {
    $object rename $name
}
read_sdc constraints/func.sdc
if {[llength $::unmatched]} {
    error "constraints match nothing: [join $::unmatched {; }]"
}
puts "b_timing: extraction took [expr {[clock seconds] - $start}] s"

# On the A step's database, make the change in this session only and give each new
# net the capacitance of its half-perimeter at 0.2 fF/um, without resistance. The
# nets that gained a pin keep their extracted wires.
if {$prepared} {
    puts "b_timing: no release_d2 in the database, so the change is made here on extracted A-step wires"
    set nets_before [dict create]
    foreach net [$block getNets] {
        dict set nets_before [$net getName] 1
    }
    source eco/b_edit.tcl
    foreach net [$block getNets] {
        if {[dict exists $nets_before [$net getName]]} {
            continue
        }
        set box ""
        foreach iterm [$net getITerms] {
            lassign [centre [$iterm getInst]] x y
            if {$box eq ""} {
                set box [list $x $y $x $y]
            }
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
        lassign $box x0 y0 x1 y1
        set length [expr {($x1 - $x0 + $y1 - $y0) / double($dbu)}]
        set_load [expr {$length * 2.0e-4}] [get_nets [$net getName]]
        puts [format "b_timing: new net %s, %.0f um, %.1f fF" [$net getName] $length [expr {$length * 0.2}]]
    }
}

# Find the hub's final OR, the release port register, release_d2 and spare bit 0
set hub_or u_stall_hub/u_stall_or
set spare_input [get_pins $hub_or/B]
set hub_output $hub_or/X
set release_d1 [get_cells -hierarchical u_stall_hub/release_d1*]
set spare_bit0 [get_cells -hierarchical {u_regs/spare[0]*}]
set release_d2 ""
foreach pin [get_pins -of_objects [get_nets release_d2]] {
    if {[get_property $pin direction] eq "output"} {
        set release_d2 [get_cells -of_objects $pin]
    }
}
if {[llength $release_d1] != 1 || [llength $spare_bit0] != 1 || $release_d2 eq ""} {
    error "b_timing: release_d1, release_d2 or spare bit 0 not found"
}
proc clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            return $pin
        }
    }
    error "b_timing: [get_full_name $cell] has no CLK pin"
}

# Take the checks of a report as dictionaries
proc checks {args} {
    sta::redirect_string_begin
    report_checks {*}$args -format json
    return [dict get [json::json2dict [sta::redirect_string_end]] checks]
}
proc arrival_at {check pin} {
    foreach point [dict get $check source_path] {
        if {[dict get $point pin] eq $pin} {
            return [expr {[dict get $point arrival] * 1e9}]
        }
    }
    error "b_timing: the path to [dict get $check endpoint] does not pass $pin"
}

# Show the worst release path in full, from the pin
report_checks -from [get_ports rast_release] -through $spare_input -path_delay max \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3

# Worst path from each start of the release stall
foreach {start_name from} [list rast_release [get_ports rast_release] release_d1 [clock_pin $release_d1] \
        release_d2 [clock_pin $release_d2] spare_bit0 [clock_pin $spare_bit0]] {
    set check [lindex [checks -from $from -through $spare_input -path_delay max] 0]
    if {$check eq ""} {
        error "b_timing: no timed path from $start_name through the hub's spare input"
    }
    puts [format "b_timing: from %-12s to the hub's spare input %.3f ns, worst slack %.3f ns at %s" $start_name \
        [arrival_at $check [get_full_name $spare_input]] [expr {[dict get $check slack] * 1e9}] [dict get $check endpoint]]
}

# Measure every endpoint of the stall on the path from the pin, once for each edge
# at the spare input. The two edges often have nearly the same slack at an endpoint,
# and the one with the longer leg from the hub need not be the one with the least
# slack. The mean clock arrival is where the pin's 4.6 ns of input delay count from.
set ends [dict create]
foreach edge {rise fall} {
    foreach check [checks -from [get_ports rast_release] -${edge}_through $spare_input -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict lappend ends [dict get $check endpoint] [list $edge $check]
    }
}
set mean [expr {[arrival_at [lindex [dict values $ends] 0 0 1] rast_release] - 4.6}]
puts [format "b_timing: mean core_clk arrival %.3f ns, %d stall endpoints" $mean [dict size $ends]]
set counts [dict create gate 0 other 0]
set over [dict create gate 0 other 0]
set late [dict create gate 0 other 0]
set worst_delay [dict create gate 0.0 other 0.0]
set worst_slack [dict create gate 1e9 other 1e9]
set channel [open $reports/${label}.txt w]
puts $channel [join {endpoint kind edge spare_input_ns hub_ns endpoint_ns hub_to_endpoint_ns limit_ns clock_pin_ns clock_early_ns slack_ns} \t]
dict for {pin paths} $ends {
    set kind [expr {[string match */GATE $pin] ? "gate" : "other"}]
    set limit [expr {$kind eq "gate" ? $gate_limit : $other_limit}]
    set delay 0.0
    set slack 1e9
    foreach path $paths {
        lassign $path edge check
        set hub [arrival_at $check $hub_output]
        set arrival [expr {[dict get $check data_arrival_time] * 1e9}]
        set edge_delay [expr {$arrival - $hub}]
        set edge_slack [expr {[dict get $check slack] * 1e9}]
        set clock_arrival [expr {[dict get [lindex [dict get $check target_clock_path] end] arrival] * 1e9}]
        set delay [expr {max($delay, $edge_delay)}]
        set slack [expr {min($slack, $edge_slack)}]
        puts $channel [join [list $pin $kind $edge [format %.3f [arrival_at $check [get_full_name $spare_input]]] \
            [format %.3f $hub] [format %.3f $arrival] [format %.3f $edge_delay] $limit [format %.3f $clock_arrival] \
            [format %.3f [expr {$mean - $clock_arrival}]] [format %.3f $edge_slack]] \t]
    }
    dict incr counts $kind
    if {$delay > $limit} {
        dict incr over $kind
    }
    if {$slack < 0} {
        dict incr late $kind
    }
    if {$delay > [dict get $worst_delay $kind]} {
        dict set worst_delay $kind $delay
    }
    if {$slack < [dict get $worst_slack $kind]} {
        dict set worst_slack $kind $slack
    }
}
close $channel
foreach kind {gate other} {
    set limit [expr {$kind eq "gate" ? $gate_limit : $other_limit}]
    puts [format "b_timing: %-5s %4d endpoints, hub to endpoint worst %.3f ns (budget %.1f), %d over; worst slack %.3f ns, %d below zero" \
        $kind [dict get $counts $kind] [dict get $worst_delay $kind] $limit [dict get $over $kind] \
        [dict get $worst_slack $kind] [dict get $late $kind]]
}
puts "b_timing: every endpoint in $reports/${label}.txt"

# Setup and hold at the data inputs that the change rewired
set spare_bit7 [get_cells -hierarchical {u_regs/spare[7]*}]
foreach pin [list [get_pins -of_objects $release_d2 -filter "lib_pin_name == D"] \
        [get_pins -of_objects $spare_bit7 -filter "lib_pin_name == D"]] {
    foreach delay {max min} {
        set check [lindex [checks -to $pin -path_delay $delay] 0]
        if {$check eq ""} {
            error "b_timing: no timed path to [get_full_name $pin]"
        }
        puts [format "b_timing: %-5s slack %7.3f ns at %s from %s" [expr {$delay eq "max" ? "setup" : "hold"}] \
            [expr {[dict get $check slack] * 1e9}] [dict get $check endpoint] [dict get $check startpoint]]
    }
}

# Judge the release path against the budget and the clock
set faults 0
foreach kind {gate other} {
    incr faults [dict get $over $kind]
    incr faults [dict get $late $kind]
}
if {[dict get $counts gate] == 0} {
    error "b_timing: FAIL no lane clock gate behind the hub"
}
if {$faults} {
    error "b_timing: FAIL $faults endpoints over their budget from the hub or below zero slack"
}
puts "b_timing: PASS [expr {$prepared ? "prepared path on the A step" : "release path of the B step"}]"
