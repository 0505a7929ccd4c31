# Timing ECO on the antenna stage's routed database
#
# The ECO stage repairs setup and hold on the extraction of the detailed route that
# it replaces, and then lays every wire again, so its last few paths are judged
# only after its route. This stage repairs setup and hold on the routed database's
# own extraction,
# legalizes only the new and resized cells, and lays again only the nets whose pins
# changed or whose cells moved or were resized. A database that needs no repair is
# passed on as it is.

source flow/load.tcl
source flow/corners.tcl
source flow/extract.tcl
source flow/legal_check.tcl
source flow/wire_repair.tcl
source flow/hub_enables.tcl
source flow/router_pins.tcl
set reports $flow_dir/reports
file mkdir $reports

# Margins: setup to 200 ps at ss, above the 168 ps that the route of the changed
# nets has lost against the repair's estimate, and hold to 50 ps at both corners
set setup_margin 0.2
set hold_margin 0.05

# Route session: lay the touched nets among the wires that stand
if {[info exists ::env(TIMING_ROUTE_SESSION)]} {
    read_stage 5_5_timing_placed
    set start [clock seconds]
    detailed_route -output_drc $reports/timing_drc.rpt -verbose 1 -droute_end_iter 24
    puts "timing: detailed route at [ord::thread_count] threads took [expr {[clock seconds] - $start}] s,\
        [count_violations $reports/timing_drc.rpt] router markers"
    write_db $flow_dir/5_5_timing.odb
    exit
}

# The global router's incremental session, set up as for the route of the whole
# design, which guides the nets whose wires are removed or whose cells move
proc start_guides {} {
    set_routing_layers -signal met1-met5 -clock met3-met5
    foreach layer {met1 met2 met3 met4 met5} adjustment {0.0 0.0 0.0 0.0 0.1} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
}

# Access session: the route session stopped with DRT-1231 on the pins that
# timing_access.txt names. A net that has wires loses them, so that the next route
# lays it from a new guide. A net that has none was laid from its guide and still
# found no access point at that pin: the pin's cell moves two sites east and is
# legalized alone, away from its spot, and its nets lose their wires and are guided
# again.
if {[info exists ::env(TIMING_ACCESS_SESSION)]} {
    read_stage 5_5_timing_placed
    set block [ord::get_db_block]
    set channel [open $reports/timing_access.txt]
    set pins [split [string trim [read $channel]] \n]
    close $channel
    start_guides
    set nets [dict create]
    set moved {}
    foreach pin $pins {
        lassign [router_pin $block $pin timing] inst term
        set net [$term getNet]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            dict set nets [$net getName] $net
            puts "timing: DRT-1231 on $pin, wires of net [$net getName] removed"
        } elseif {$inst eq "NULL"} {
            error "timing: DRT-1231 on port $pin, whose net [$net getName] has no wire to remove"
        } elseif {$inst ni $moved} {
            lappend moved $inst
        }
    }
    if {[llength $moved]} {
        # Each cell's spot is blocked while it is legalized, so that it can't return
        # there
        set site [[[lindex [$block getRows] 0] getSite] getWidth]
        set blockages {}
        set spots [dict create]
        foreach inst $moved {
            if {[$inst getPlacementStatus] ne "PLACED"} {
                error "timing: DRT-1231 on [$inst getName], which is [$inst getPlacementStatus] and can't move"
            }
            set box [$inst getBBox]
            lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            dict set spots [$inst getName] [$inst getLocation]
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + 2 * $site}] $y
        }
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
        set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        foreach blockage $blockages {
            odb::dbBlockage_destroy $blockage
        }
        check_legal "timing: access session" $reports/timing_access_placement.json
        foreach inst $moved {
            if {[$inst getLocation] eq [dict get $spots [$inst getName]]} {
                error "timing: DRT-1231 on [$inst getName], which legalization left in its spot"
            }
        }
        foreach inst $moved {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
                    if {[$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                    }
                    dict set nets [$net getName] $net
                }
            }
            puts [format "timing: DRT-1231 on a net laid from its guide, %s moved to %.2f %.2f um" [$inst getName] \
                {*}[lmap v [$inst getLocation] { expr {$v / double([$block getDbUnitsPerMicron])} }]]
        }
    }
    global_route -end_incremental -congestion_iterations 0 -allow_congestion
    foreach {name net} $nets {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
            error "timing: net $name, to lay again after DRT-1231, has no guide"
        }
    }
    write_db $flow_dir/5_5_timing_placed.odb
    exit
}

# Guide session: the global router takes the routed design as it stands, and then
# guides the touched nets alone once their wires are removed. Repair can't run with
# the router's view loaded, since it then estimates a routed net from a route that
# reaches one pin (RSZ-0074).
if {[info exists ::env(TIMING_GUIDE_SESSION)]} {
    read_stage 5_5_timing_edited
    set block [ord::get_db_block]
    start_guides
    set channel [open $reports/timing_touched.txt]
    set names [split [string trim [read $channel]] \n]
    close $channel
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "timing: no net $name"
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_iterations 0 -allow_congestion
    set unguided {}
    foreach name $names {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
            lappend unguided $name
        }
    }
    # The nets that the repair session made have no wire to remove here, and this
    # session's incremental route takes only the nets whose wires it removes; the
    # repair session guides them (below). The router leaves a net without a guide
    # unrouted and reports no marker for it, so any such net stops the stage.
    if {[llength $unguided]} {
        error "timing: [llength $unguided] nets to lay again have no guide: [lrange $unguided 0 9]"
    }
    puts "timing: wires of [llength $names] nets removed and guided again"
    write_db $flow_dir/5_5_timing_placed.odb
    exit
}

# Check session: the routed result on its own extraction
if {[info exists ::env(TIMING_CHECK_SESSION)]} {
    load_corners
    read_stage 5_5_timing
    set block [ord::get_db_block]

    # Every signal net of two pins or more has a wire: the router leaves a net that
    # has no guide alone, with no marker
    set wireless {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend wireless [$net getName]
        }
    }
    if {[llength $wireless]} {
        error "timing: [llength $wireless] nets of two pins or more have no wire after the route: [lrange $wireless 0 9]"
    }
    fast_rc
    define_process_corner -ext_model_index 0 routed
    set ::clock_tree_built 1
    extract_routed 5_5_timing_check
    set after [report_routed "after the timing ECO's route"]
    set antennas [check_antennas -report_file $reports/timing_antenna.rpt]
    puts "timing: $antennas nets over the antenna ratio"

    set channel [open $reports/timing_left.txt w]
    puts $channel [list setup [dict get $after setup] slew [dict get $after slew] \
        capacitance [dict get $after capacitance] antennas $antennas]
    close $channel
    file delete {*}[glob -nocomplain $flow_dir/5_5_timing_check_*.spef]
    exit
}

# The route session of a round, started again until the router finds an access
# point for every pin. An incremental route can stop with DRT-1231 on a pin of a net
# whose wires the round left, and laying that net again from its guide cures it: an
# access session removes the wires of each net that the router names, and the route
# starts again in a new session.
proc route_round {round} {
    set attempts 4
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        set log $::flow_dir/logs/timing_route_${round}_$attempt.log
        puts "timing: round $round, route attempt $attempt of $attempts, log in $log"
        if {![catch {exec env TIMING_ROUTE_SESSION=1 FLOW_DIR=$::flow_dir openroad -no_init -exit \
                -threads [ord::thread_count] flow/timing.tcl |& tee $log >@ stdout}]} {
            return
        }
        set channel [open $log]
        set matches [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
        close $channel
        set pins [lsort -unique [lmap {match pin} $matches { set pin }]]
        if {![llength $pins]} {
            error "timing: round $round's route session failed without DRT-1231, see $log"
        }
        set channel [open $::reports/timing_access.txt w]
        puts $channel [join $pins \n]
        close $channel
        exec env TIMING_ACCESS_SESSION=1 FLOW_DIR=$::flow_dir openroad -no_init -exit -threads 1 \
            flow/timing.tcl |& tee -a $log >@ stdout
    }
    error "timing: round $round's route still stopped on pins without an access point after $attempts attempts"
}

# Rounds of a repair session, a guide session and a route session, each judged by a
# check session, until the routed extraction meets setup with no router marker,
# slew or capacitance violation, antenna net or broken wire left, or six rounds
# have run. Between the guide and route sessions, each net that the round does not
# lay again gets back the guides that it had at the round's start
# (flow/keep_guides.py), since the repair session's antenna repair writes every
# net's guides again.
if {![info exists ::env(TIMING_REPAIR_SESSION)]} {
    set stage_start [clock seconds]
    set input 5_4_antenna
    set markers $reports/antenna_drc.rpt
    set rounds 6
    file delete $reports/timing_broken.txt
    for {set round 1} {$round <= $rounds} {incr round} {
        exec env TIMING_REPAIR_SESSION=1 TIMING_INPUT=$input TIMING_MARKERS=$markers TIMING_ROUND=$round \
            FLOW_DIR=$flow_dir \
            openroad -no_init -exit -threads 1 \
            flow/timing.tcl |& tee $flow_dir/logs/timing_repair_$round.log >@ stdout
        set channel [open $reports/timing_changed.txt]
        set changed [string trim [read $channel]]
        close $channel
        if {$changed} {
            exec env TIMING_GUIDE_SESSION=1 FLOW_DIR=$flow_dir openroad -no_init -exit -threads 1 \
                flow/timing.tcl |& tee $flow_dir/logs/timing_guide_$round.log >@ stdout
            exec env KEEP_SOURCE=$flow_dir/$input.odb KEEP_DATABASE=$flow_dir/5_5_timing_placed.odb \
                KEEP_LAID=$reports/timing_touched.txt openroad -no_init -exit -python flow/keep_guides.py \
                |& tee $flow_dir/logs/timing_keep_$round.log >@ stdout
            if {[file size $reports/timing_straight.txt]} {
                exec env STRAIGHT_DATABASE=$flow_dir/5_5_timing_placed.odb STRAIGHT_NETS=$reports/timing_straight.txt \
                    openroad -no_init -exit -python flow/straight_guides.py \
                    |& tee $flow_dir/logs/timing_straight_$round.log >@ stdout
            }
            route_round $round
            file delete $flow_dir/5_5_timing_edited.odb $flow_dir/5_5_timing_placed.odb
        } else {
            file rename -force $flow_dir/5_5_timing_edited.odb $flow_dir/5_5_timing.odb
            if {$round == 1} {
                file copy -force $reports/antenna_drc.rpt $reports/timing_drc.rpt
            }
        }
        exec env TIMING_CHECK_SESSION=1 FLOW_DIR=$flow_dir openroad -no_init -exit -threads 1 \
            flow/timing.tcl |& tee $flow_dir/logs/timing_check_$round.log >@ stdout
        set channel [open $reports/timing_left.txt]
        set left [string trim [read $channel]]
        close $channel
        set markers_left [count_violations $reports/timing_drc.rpt]

        # Nets whose wire the extraction finds starting from no pin (RCX-0114). The
        # router also lays again the wires of nets that it was not asked to lay, and
        # can leave one broken at a pin with no marker.
        set broken [dict create]
        set channel [open $flow_dir/logs/timing_check_$round.log]
        while {[gets $channel line] >= 0} {
            if {[regexp {RCX-0114\] Net \d+ (\S+) does not start} $line -> name]} {
                dict set broken $name 1
            }
        }
        close $channel
        set channel [open $reports/timing_broken.txt w]
        puts -nonewline $channel [join [dict keys $broken] \n]
        close $channel
        puts "timing: round $round leaves $left, $markers_left router markers, [dict size $broken] broken nets\
            [dict keys $broken]"
        if {[dict size $broken] && ($round == $rounds || !$changed)} {
            error "timing: [dict size $broken] nets left with broken wires: [dict keys $broken]"
        }
        if {!$changed || $round == $rounds || ([dict get $left setup] >= 0 && !$markers_left \
                && ![dict get $left slew] && ![dict get $left capacitance] && ![dict get $left antennas] \
                && ![dict size $broken])} {
            break
        }
        file rename -force $flow_dir/5_5_timing.odb $flow_dir/5_5_timing_round.odb
        file copy -force $reports/timing_drc.rpt $reports/timing_drc_$round.rpt
        set input 5_5_timing_round
        set markers $reports/timing_drc_$round.rpt
    }
    file delete $flow_dir/5_5_timing_round.odb {*}[glob -nocomplain $reports/timing_drc_*.rpt]
    puts "timing: stage took [expr {[clock seconds] - $stage_start}] s, $round rounds"
    exit
}

load_corners
read_stage $::env(TIMING_INPUT)
fast_rc
define_process_corner -ext_model_index 0 routed
set ::clock_tree_built 1
set block [ord::get_db_block]
puts "timing: [rename_nets_apart] nets renamed apart from instances"

estimate_parasitics -placement
extract_routed 5_5_timing
set before [report_routed "before the timing ECO"]

proc signal_nets {} {
    lmap net [$::block getNets] { expr {[$net getSigType] in {POWER GROUND} || [$net isSpecial] ? [continue] : $net} }
}
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
}

# For each marker of a router report, the net that it names with the fewest pins
# (the last named of equals), each net once: the route has kept a marker whose nets
# were both laid again, and cleared one where only that net was.
proc marked_nets {path} {
    set nets [dict create]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {![string match "srcs:*" $line]} {
            continue
        }
        set pick NULL
        foreach source [lrange [split $line] 1 end] {
            if {![string match "net:*" $source]} {
                continue
            }
            set name [string range $source 4 end]
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                error "timing: the router report $path names net $name, which is not in the database"
            }
            set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
            if {$pick eq "NULL" || $pins <= $fewest} {
                set pick $net
                set fewest $pins
            }
        }
        if {$pick ne "NULL"} {
            dict set nets [$pick getName] $pick
        }
    }
    close $channel
    return [dict values $nets]
}

set round $::env(TIMING_ROUND)
set changed_cells 0
set touched_nets 0
set antennas [check_antennas -report_file $reports/timing_antenna_in_$round.rpt]
set violators [slew_violators]
puts "timing: round $round starts with $antennas nets over the antenna ratio and [dict size $violators]\
    nets over the slew or capacitance limit at ss"

# Clock nets whose route is over half as long again as their span and at least 500
# um longer are laid again along straight corridors (flow/straight_guides.py), and
# take no slew buffer in this round: buffers along a detoured clock wire add their
# delay to the insertion delay of every register behind it.
set channel [open $reports/timing_clock_nets.txt w]
puts $channel [join [lmap net [sta::find_all_clk_nets] { $net getName }] \n]
close $channel
exec env STRAIGHT_DATABASE=$flow_dir/$::env(TIMING_INPUT).odb STRAIGHT_FIND=$reports/timing_clock_nets.txt \
    STRAIGHT_NETS=$reports/timing_straight.txt openroad -no_init -exit -python flow/straight_guides.py \
    >@ stdout 2>@ stderr
set detours [dict create]
set channel [open $reports/timing_straight.txt]
foreach name [split [string trim [read $channel]] \n] {
    if {$name ne ""} {
        dict set detours $name [$block findNet $name]
        dict unset violators $name
    }
}
close $channel

# The stall's path to the lane clock-gate enables (flow/hub_enables.tcl): each enable
# gate beside the stall's driver, with one buffer to its enable buffers. The slew
# repair leaves the nets of a plan to it.
set enable_plans [enable_plans]
foreach name [enable_plan_nets $enable_plans] {
    dict unset violators $name
}

if {[llength $enable_plans] || [dict size $detours] || $antennas || [dict size $violators] || [dict get $before setup] < $setup_margin \
        || [dict get $before hold_ss] < $hold_margin || [dict get $before hold_ff] < $hold_margin} {
    # Record every cell and the pins of every signal net
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set connections [dict create]
    foreach net [signal_nets] {
        dict set connections [$net getName] [net_pins $net]
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

    # The resizer's database callbacks reach the global router, which must be set
    # up first, or the callback crashes. With the
    # router's view loaded, repair estimates a new net from a route that reaches one
    # pin (RSZ-0074), so the nets are estimated from the placement again and the
    # extraction annotated once more, and repair only sizes cells and swaps pins.
    set_routing_layers -signal met1-met5 -clock met3-met5
    global_route -start_incremental
    estimate_parasitics -placement
    foreach scene {ss ff} {
        read_spef -corner $scene $flow_dir/5_5_timing_$scene.spef
    }

    # Repair setup, then hold at both corners
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
    set start [clock seconds]
    repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap"
    repair_timing -hold -hold_margin $hold_margin
    puts "timing: repair took [expr {[clock seconds] - $start}] s"
    report_routed "after the timing repair, changed nets estimated"

    # Then the repairs of long wires, which the next round's repair judges on its own
    # extraction. The timer can't time the nets that they split on the extraction
    # read above (EST-0104, inconsistent parasitics), so they come after the repair.
    #
    # Nets over the antenna ratio get diodes beside their gates, as in the antenna
    # stage's diode rounds, and SRAM inputs among them a buffer; the legalization
    # below, of every new and resized cell, checks them with the repair's cells,
    # since the resized cells are not legal until then.
    if {$antennas} {
        set cells [llength [$block getInsts]]
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
        puts "timing: round $round added [expr {[llength [$block getInsts]] - $cells}] diodes"
        buffer_macro_antennas $reports/timing_antenna_in_$round.rpt t$round
    }

    # Buffers along the routed wires of the nets over the slew or capacitance limit
    # at ss, clock nets included
    if {[dict size $violators]} {
        buffer_slew_violators $violators $flow_dir/$::env(TIMING_INPUT).odb t$round $reports
    }

    # The lane clock-gate enables
    set enable_cells [apply_enable_plans $enable_plans]

    # Legalize the new, resized and moved cells alone, every other placed cell locked
    set changed $enable_cells
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$name ni $changed && (![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName])} {
            lappend changed $name
        }
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_legal "timing: repair of $::env(TIMING_INPUT)" $reports/timing_placement.json
    set changed_cells [llength $changed]
    puts "timing: [llength $changed] cells new or resized, [expr {[llength [$block getInsts]] - [dict size $placed]}] added:\
        [lrange $changed 0 19]"

    # Remove the wires of each net whose pins changed or whose cells moved or were
    # resized, and guide it again
    set touched [dict create]
    foreach net [signal_nets] {
        set name [$net getName]
        if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
            dict set touched $name $net
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name] || [dict get $placed $name] eq \
                [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}

# One net of each router marker on the input is laid again as well, from a new
# guide, since an incremental route that keeps the wires of a marker's nets keeps
# the marker. A second round follows while markers remain.
foreach {name net} $detours {
    dict set touched $name $net
}
# So are the nets whose wires the last round's extraction found broken
# (flow/timing.tcl's driver reads them from the check session's log)
if {[file exists $reports/timing_broken.txt]} {
    set channel [open $reports/timing_broken.txt]
    foreach name [split [string trim [read $channel]] \n] {
        if {$name eq ""} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "timing: no net $name, which the last check found broken"
        }
        lappend marked_broken $net
    }
    close $channel
}
set marked [marked_nets $::env(TIMING_MARKERS)]
if {[info exists marked_broken]} {
    lappend marked {*}$marked_broken
}
if {[llength $marked]} {
    if {![info exists touched]} {
        set touched [dict create]
    }
    foreach net $marked {
        dict set touched [$net getName] $net
    }
    puts "timing: [llength $marked] nets of the input's router markers to lay again:\
        [lmap net $marked { $net getName }]"
}
if {[info exists touched] && [dict size $touched]} {
    set touched_nets [dict size $touched]
    set channel [open $reports/timing_touched.txt w]
    puts $channel [join [dict keys $touched] \n]
    close $channel
    puts "timing: $touched_nets nets to lay again"
}
# Guide the nets that this session changed or made, from the incremental route
# that it started before the repair: the guide session then lays again those that
# have wires, and the new nets keep these guides
if {[info exists placed]} {
    global_route -end_incremental -congestion_iterations 0 -allow_congestion
}
file delete {*}[glob -nocomplain $flow_dir/5_5_timing_ss.spef $flow_dir/5_5_timing_ff.spef]
set channel [open $reports/timing_changed.txt w]
puts $channel [expr {$changed_cells + $touched_nets}]
close $channel
write_db $flow_dir/5_5_timing_edited.odb
