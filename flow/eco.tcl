# Timing and electrical ECO

source flow/load.tcl
source flow/corners.tcl
load_corners
set ::clock_tree_built 1
set reports $flow_dir/reports
file mkdir $reports

# Extract the routed wires with the kit's rules, maximum for the slow corner and
# minimum for the fast one, as sign-off does, and annotate each corner. Extraction
# rewrites every wire and drops the router's patches, so the wires are copied aside
# first and put back after it, and its segments are removed.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
proc extract_corners {} {
    set start [clock seconds]
    suppress_message ODB 62
    set copies {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set copy [odb::dbWire_create $::block]
            $copy append $wire
            lappend copies $net $copy
        }
    }
    foreach {scene bound} {ss max ff min} {
        extract_parasitics -ext_model_file $::rules.$bound.calibre
        write_spef $::flow_dir/5_3_eco_$scene.spef
        read_spef -corner $scene $::flow_dir/5_3_eco_$scene.spef
    }

    $::block destroyParasitics [$::block getNets]
    foreach {net copy} $copies {
        odb::dbWire_destroy [$net getWire]
        [odb::dbWire_create $net] append $copy
        odb::dbWire_destroy $copy
    }
    unsuppress_message ODB 62

    # Read the constraints again. The port budgets count from the register whose
    # clock arrives nearest the mean, which the SDC picks from the parasitics that
    # it finds; picked on unannotated wires, it moved r1's port paths by 0.25 ns.
    read_sdc constraints/func.sdc
    if {[llength $::unmatched]} {
        error "constraints match nothing: [join $::unmatched {; }]"
    }
    puts "eco: extraction of both corners took [expr {[clock seconds] - $start}] s"
}

# Slack at both corners, and the slew and capacitance violators
proc report_figures {label} {
    set ss [sta::find_scene ss]
    set ff [sta::find_scene ff]
    set figures [dict create \
        setup_wns [expr {[sta::worst_slack_scene $ss max] * 1e9}] \
        setup_tns [expr {[sta::total_negative_slack_scene_cmd $ss max] * 1e9}] \
        hold_ss [expr {[sta::worst_slack_scene $ss min] * 1e9}] \
        hold_ss_tns [expr {[sta::total_negative_slack_scene_cmd $ss min] * 1e9}] \
        hold_ff [expr {[sta::worst_slack_scene $ff min] * 1e9}] \
        hold_ff_tns [expr {[sta::total_negative_slack_scene_cmd $ff min] * 1e9}] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]]
    puts [format "eco: %s: setup WNS %.3f ns, TNS %.3f ns at ss" $label \
        [dict get $figures setup_wns] [dict get $figures setup_tns]]
    puts [format "eco: %s: hold WNS %.3f ns, TNS %.3f ns at ss; WNS %.3f ns, TNS %.3f ns at ff" $label \
        [dict get $figures hold_ss] [dict get $figures hold_ss_tns] \
        [dict get $figures hold_ff] [dict get $figures hold_ff_tns]]
    puts [format "eco: %s: %d slew and %d capacitance violations" $label \
        [dict get $figures slew] [dict get $figures capacitance]]
    return $figures
}

proc signal_nets {} {
    lmap net [$::block getNets] { expr {[$net getSigType] in {POWER GROUND} || [$net isSpecial] ? [continue] : $net} }
}

# Route in a session of its own, started below. A router stopped by an error keeps
# its state in the session, so each attempt starts from the written database. The
# session ends with exit: a return here is outside any procedure in the session's
# main script, which ended n4's route session with an error after it had written
# its database, and make then deleted that database.
if {[info exists ::env(ECO_ROUTE_SESSION)]} {
    source flow/eco_route.tcl
    exit
}

read_stage 5_2_route
fast_rc
define_process_corner -ext_model_index 0 routed
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set stage_start [clock seconds]

# Rename each net that has the name of an instance, as the final stage does. The
# SPEF reader takes such a net's inner nodes for pins of the instance and drops
# them, which left the clock trunk and taps without wires.
puts "eco: [rename_nets_apart] nets renamed apart from instances"

# Count the antenna violations of the route as it stands
set antennas_before [check_antennas -report_file $reports/eco_antennas_before.rpt]
puts "eco: $antennas_before antenna violations before the ECO"

# Estimate every net from the placement first and then annotate the extracted ones.
# Repair then estimates each net that it makes or changes, where it would see no
# wire at all (EST-0027) and sized a buffer for a net it later found 0.41 pF long.
estimate_parasitics -placement

# Report the routed design as the functional mode times it, before any edit
extract_corners
set before [report_figures "before repair"]
report_checks -path_delay max -scenes ss -format end -group_path_count 10
report_checks -path_delay min -scenes {ss ff} -format end -group_path_count 20

# Repair those antennas with diodes once the routed design is timed, so that the
# ECO's one route places their wires with its own edits, where a round in the
# detailed-route stage would cost a route of its own. The repair removes the wires of each net that gets a diode and
# legalizes the diodes, keeping a free site beside every tie cell (npc.2). On m3's
# route, whose 42 nets over the ratio already had diodes, it added 534 diodes and
# removed the wires of 59 nets in 89 s. ECO_ANTENNA_REPAIR=0 leaves them.
# A database placed before the and2_0 padding (m4 and earlier) fails the placement
# check with it, since its locked cells can't move: ECO_AND2_PADDING=0 leaves it out.
set and2_padding [expr {![info exists ::env(ECO_AND2_PADDING)] || $::env(ECO_AND2_PADDING)}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {$and2_padding} {
    set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
}
if {$antennas_before && (![info exists ::env(ECO_ANTENNA_REPAIR)] || $::env(ECO_ANTENNA_REPAIR))} {
    set start [clock seconds]
    set cells [llength [$block getInsts]]
    set wired [llength [lmap net [$block getNets] { expr {[$net getWire] eq "NULL" ? [continue] : $net} }]]
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    set rewired [llength [lmap net [$block getNets] { expr {[$net getWire] eq "NULL" ? [continue] : $net} }]]
    puts "eco: antenna repair added [expr {[llength [$block getInsts]] - $cells}] diodes and removed the wires of\
        [expr {$wired - $rewired}] nets in [expr {[clock seconds] - $start}] s"

    # Annotate the extraction again. The nets that got diodes have no wire now, and
    # timed from the placement they read short. This stage used to repair antennas
    # before it timed: on n6's final database, which sign-off read at -1.861 ns, it
    # then read -0.583 ns once the repair had taken the wires of 399 nets (run n6c),
    # and n6's own ECO repaired to -1.073 ns on such a view and ended at -1.860 ns.
    # Their extracted wires serve until the route. The estimate comes first, as at
    # the first extraction: read alone after the repair, the extraction left repair
    # to stop on an inconsistent parasitics state (EST-0104).
    estimate_parasitics -placement
    foreach scene {ss ff} {
        read_spef -corner $scene $flow_dir/5_3_eco_$scene.spef
    }
    report_figures "after antenna repair"
}

# Global route of the edited design. ECO_GLOBAL_ROUTE=incremental takes the global
# router's view of the routed nets here, so that it follows each edit, and routes
# the touched nets alone after legalization, with met1 to met4 at full capacity.
# Routed that way, the touched nets went last into a full row gap and round the
# SRAM columns: n8's route, 253 nets over twice their half perimeter plus 100 um
# and 226 mm beyond them after the detailed-route stage, had 326 and 347 mm after
# the ECO, most of the new ones two-pin nets of the ECO's wire buffers (net6873,
# 551 um across, 3,837 um long), and its worst slew pins at ss sat on them
# (wire5553/A 3.928 ns, wire6873/A 3.501 ns). Since the detailed route lays the
# whole design again in any case, the default (full) routes every net again from
# scratch after legalization, as the global-route stage does: its capacity kept
# back, 100 rip-up rounds, resistance-aware.
set full_route [expr {![info exists ::env(ECO_GLOBAL_ROUTE)] || $::env(ECO_GLOBAL_ROUTE) ne "incremental"}]
set reroute_all [expr {![info exists ::env(ECO_REROUTE_ALL)] || $::env(ECO_REROUTE_ALL)}]
if {$full_route && !$reroute_all} {
    error "eco: a full global route needs the whole design routed again (ECO_REROUTE_ALL=1)"
}
set_routing_layers -signal met1-met5 -clock met3-met5
if {!$full_route} {
    set_global_routing_layer_adjustment met1 0.0
    set_global_routing_layer_adjustment met2 0.0
    set_global_routing_layer_adjustment met3 0.0
    set_global_routing_layer_adjustment met4 0.0
    set_global_routing_layer_adjustment met5 0.1
    set start [clock seconds]
    global_route -start_incremental
    puts "eco: incremental global route set up in [expr {[clock seconds] - $start}] s"
}

# Record every cell and the pins of every signal net
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
}
set connections [dict create]
foreach net [signal_nets] {
    dict set connections [$net getName] [net_pins $net]
}

# Bring the early registers on port paths toward the mean clock arrival. Sign-off
# holds each register on a path from or to a port within 0.5 ns of the mean arrival
# of its clock at every corner; n7 read u_reader/bank_q[0] and bank_q[1] 0.543 ns
# early at ss, on a leaf of four registers. Each core_clk port register whose clock
# arrives more than ECO_PORT_SKEW ns (0.42 by default) before the mean gets a clock
# delay buffer of its own in front of its clock pin, placed at the register and
# legalized with the other new cells. The timer's own port paths name the
# registers: on n7's final database with its extraction this found 228 core_clk
# port registers where sign-off counts 226, and bank_q[0] and bank_q[1] 0.562 ns
# early. There a clkbuf_1 moved them to 0.423 ns early, a clkdlybuf4s15_1 to
# 0.239 ns and a clkdlybuf4s25_1 to 0.097 ns, with 59 to 71 ps of slew at the
# clock pin; the middle one leaves room on both sides of the window.
source flow/skew.tcl
set port_skew 0.42
if {[info exists ::env(ECO_PORT_SKEW)] && $::env(ECO_PORT_SKEW) ne ""} {
    set port_skew $::env(ECO_PORT_SKEW)
}
if {[delay_early_port_registers core_clk $port_skew $reports/eco_port_paths sky130_fd_sc_hd__clkdlybuf4s15_1]} {
    # The new nets have no parasitics, and repair stops on such a state (EST-0104,
    # run e4): estimate again and annotate the extraction, as after antenna repair
    estimate_parasitics -placement
    foreach scene {ss ff} {
        read_spef -corner $scene $flow_dir/5_3_eco_$scene.spef
    }
    report_figures "after the clock delay buffers"
}

# Case analysis holds scan_en and scan_mode constant, and repair skips a constant
# net. Lift it for the repairs, so that the scan enable's loads get their slew and
# the shift paths their hold.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

# Repair slew and capacitance with 20% of margin, since the placement estimate of
# a long net on r3 was 0.28 pF where extraction read 0.50. ECO_MAX_WIRE_LENGTH (um,
# none by default) also splits every longer net. The worst slew pins of r9 and r12
# are the outputs rast_rsp_data[10] and [13], each driven by a buf_16 at x = 1,563
# um whose wire to the east pin the stage's route laid 3,728 um long. Probe x4 (800
# um) cured those, but at its own extraction left 619 slew pins against 703, setup
# at -0.255 ns and hold at -0.109 ns at ff.
set start [clock seconds]
set wire_limit {}
if {[info exists ::env(ECO_MAX_WIRE_LENGTH)] && $::env(ECO_MAX_WIRE_LENGTH) ne ""} {
    set wire_limit [list -max_wire_length $::env(ECO_MAX_WIRE_LENGTH)]
}
repair_design -slew_margin 20 -cap_margin 20 {*}$wire_limit
puts "eco: repair of slew and capacitance took [expr {[clock seconds] - $start}] s"

# Repair setup at the slow corner. On r1 this extraction read endpoints up to 23 ps
# better than sign-off's, so the repair aims 50 ps above zero.
set setup_margin 0.05
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    set setup_margin $::env(ECO_SETUP_MARGIN)
}
set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin -max_passes 500
puts "eco: setup repair to $setup_margin ns took [expr {[clock seconds] - $start}] s"

# Repair hold at both corners with 80 ps of margin. Sign-off also times hold at the
# typical corner, where r1 read up to 41 ps below the worse of ss and ff (SRAM
# inputs, whose view is typical only), and this extraction read hold up to 16 ps
# better than sign-off's.
set hold_margin 0.08
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin
puts "eco: hold repair to $hold_margin ns took [expr {[clock seconds] - $start}] s"

# Find the new and resized cells
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $name
    }
}
puts "eco: [llength $changed] cells new or resized, [expr {[llength [$block getInsts]] - $cells_before}] added"

# Legalize only those, and the cells that the padding is for. Every other movable
# cell is locked for the placer and released after it. On n4 a new cell was put
# against the west side of a locked and2_0, and the placement check failed
# (DPL-0011); a tie cell or and2_0 left free is moved only where its padding
# needs it, and its nets are then routed again with the rest.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {$and2_padding} {
    set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
}
set locked {}
set movable [dict create]
foreach name $changed {
    dict set movable $name [[$block findInst $name] getLocation]
}
set padded [list sky130_fd_sc_hd__conb_1]
if {$and2_padding} {
    lappend padded sky130_fd_sc_hd__and2_0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $padded && ![dict exists $movable [$inst getName]]} {
        dict set movable [$inst getName] [$inst getLocation]
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set start [clock seconds]
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
puts "eco: detailed placement took [expr {[clock seconds] - $start}] s"
check_placement -verbose

# Report the cell that legalization moved furthest
set farthest ""
set distance 0
foreach name $changed {
    set inst [$block findInst $name]
    lassign [dict get $movable $name] x y
    lassign [$inst getLocation] new_x new_y
    if {abs($new_x - $x) + abs($new_y - $y) > $distance} {
        set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
        set farthest $name
    }
}
puts [format "eco: %s moved furthest in legalization, %.1f um" $farthest [expr {$distance / double([$block getDbUnitsPerMicron])}]]

# Collect the nets whose pins changed, and those of every cell that moved
set touched [dict create]
foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
proc touch_nets {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set ::touched [$net getName] $net
        }
    }
}
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} {
        continue
    }
    lassign [dict get $placed $name] master location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
        touch_nets $inst
    }
}
puts "eco: $moved cells moved, [dict size $touched] nets to route again"

# Route the touched nets under the default rule. On m4 the global route dropped the
# clock trunk's double-width rule for congestion (GRT-0273) while the database kept
# it, and each ECO route that laid clock_register_0_net anew (m4e, m4b2) left it in
# pieces, with met3 and met4 stubs under the minimum area and met5 pieces under the
# minimum width, without a router marker. The reroute stage, which kept the rule,
# joined it. Taking the rule off gives the global and detailed routes the same net.
set unruled 0
dict for {name net} $touched {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        puts "eco: rule [$rule getName] taken off $name for its route"
        $net setNonDefaultRule NULL
        incr unruled
    }
}
puts "eco: $unruled touched nets lose their non-default rule"

# Remove the wires of those nets and route them again
set destroyed 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: wires of $destroyed nets removed"
# Route the touched nets with as many rip-up rounds as the global route stage, since
# the detailed router refuses guides that overflow (DRT-0352) and 30 rounds left
# 23 tracks on the clean build's placement. Overflow is allowed here only so that
# the incremental route does not stop on it (GRT-0232) before it is reported.
if {!$full_route} {
    set start [clock seconds]
    global_route -end_incremental -congestion_iterations 100 -allow_congestion
    puts "eco: incremental global route took [expr {[clock seconds] - $start}] s"
}

# Remove every other signal wire as well, so that the route session lays the whole
# design afresh on the guides: the untouched nets keep theirs, the touched ones have
# the incremental route's. On n4 the route of the 4,118 touched nets between held
# wires started at 52,387 markers, took 6,641 s and left 77, and its antenna round
# 3,693 s more, where the whole first route from its guides took 2,229 s to one
# marker. ECO_REROUTE_ALL=0 keeps the untouched wires.
if {$reroute_all} {
    set cleared 0
    foreach net [signal_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "eco: wires of $cleared more nets removed, so that the whole design is routed again"
}

# The full global route, on the design without signal wires
if {$full_route} {
    set start [clock seconds]
    set ruled 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr ruled
        }
    }
    puts "eco: $ruled more nets lose their non-default rule"
    foreach layer {met1 met2 met3 met4 met5} adjustment {0.3 0.15 0.0 0.0 0.1} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 100 -resistance_aware -allow_congestion \
        -congestion_report_file $reports/eco_congestion.rpt
    puts "eco: global route of the whole design took [expr {[clock seconds] - $start}] s"
}

# Take the markers that the detailed route left as the starting point. A route that
# left none has no report.
set markers_before 0
if {[file exists $reports/route_drc.rpt]} {
    set markers_before [count_violations $reports/route_drc.rpt]
}
puts "eco: $markers_before router markers before the ECO"

# Hand the figures before repair to the route session
set channel [open $reports/eco_before.tcl w]
puts $channel [list set before $before]
puts $channel [list set markers_before $markers_before]
puts $channel [list set antennas_before $antennas_before]
puts $channel [list set stage_start $stage_start]
puts $channel [list set cells_before $cells_before]
close $channel

# Route in a new session until the router finds an access point for every pin.
# Its incremental route can stop with DRT-1231 on a pin whose net the ECO left
# alone, and routing that net from scratch cures it, so the wires of each net it
# names are removed and the route is started again.
set attempts 3
if {[info exists ::env(ECO_ROUTE_ATTEMPTS)]} {
    set attempts $::env(ECO_ROUTE_ATTEMPTS)
}
set routed 0
for {set attempt 1} {$attempt <= $attempts && !$routed} {incr attempt} {
    write_db $flow_dir/5_3_eco_placed.odb
    set log $flow_dir/logs/eco_route_$attempt.log
    puts "eco: route attempt $attempt of $attempts, log in $log"
    if {![catch {exec env ECO_ROUTE_SESSION=1 openroad -no_init -exit -threads [ord::thread_count] \
            flow/eco.tcl |& tee $log >@ stdout}]} {
        set routed 1
        break
    }

    # Find the pins without an access point
    set channel [open $log]
    set matches [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    set pins [lsort -unique [lmap {match pin} $matches { set pin }]]
    if {![llength $pins]} {
        error "eco: the route session failed without DRT-1231, see $log"
    }

    # Remove the wires of their nets
    set cleared 0
    foreach pin $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set term [$block findBTerm $pin]
        if {$inst ne "NULL"} {
            set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        }
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            error "eco: the router named $pin, which is no connected pin of the database"
        }
        set net [$term getNet]
        set wire [$net getWire]
        puts "eco: DRT-1231 on $pin, net [$net getName]"
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    if {!$cleared} {
        error "eco: DRT-1231 again on nets that have no wire left: [join $pins {, }]"
    }
    puts "eco: wires of $cleared more nets removed after DRT-1231"
}
if {!$routed} {
    error "eco: detailed route still stopped on pins without access point after $attempts attempts"
}
file delete $flow_dir/5_3_eco_placed.odb
puts "eco: stage took [expr {[clock seconds] - $stage_start}] s"
