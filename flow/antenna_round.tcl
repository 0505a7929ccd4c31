# Repair session of a round of the antenna stage (flow/antenna.tcl starts it)
#
# ANTENNA_INPUT names the database that the round starts from, ANTENNA_ROUND its
# number, and ANTENNA_REPAIR is 1 where the round repairs and 0 where the session
# only counts what the last round left. The session writes 5_4_antenna_placed.odb,
# the antenna count to reports/antenna_count.txt, and to reports/antenna_changed.txt
# the number of cells that it added or changed and of nets whose wires it removed,
# which the route session lays again.
#
# A repairing round puts diodes beside the gates of each net that is over the ratio.
# With ANTENNA_SLEW_REPAIR=1 it then also times the routed database on its own
# extraction, repairs slew and capacitance there, and hold to 50 ps after that. The
# ECO stage repairs on the extraction of the detailed route that it replaces, and
# then lays every wire again from one global route; r9 and r11 read 703 and 615 slew
# pins over at ss after it, most on nets that its route laid longer than the repair
# had seen. Each net whose pins change, or whose cells move or change size, gets its
# wires removed and a new guide from an incremental global route, as
# flow/reroute.tcl routes named nets, and the round's route session lays them among
# the wires that stand. Probe x3 ran the stage with it on r12's detailed route
# before its ECO (2,267 slew pins at ss, setup +0.088 ns): the repair changed 1,752
# cells (406 buffers added), legalization moved 704 placed cells, 31 of them 20 to
# 50 um and 3 further, and the wires of 4,886 nets were laid again in 2,139 s at 7
# threads, to 9 markers (shorts of u_reader/net4667 at an SRAM's edge). The second
# round's extraction then read 799 slew pins, but setup at -2.273 ns and 219 nets
# over the antenna ratio, so the slew repair is off by default.

source flow/load.tcl
source flow/corners.tcl
source flow/extract.tcl
source flow/legal_check.tcl
set reports $flow_dir/reports
set round $::env(ANTENNA_ROUND)
set repair $::env(ANTENNA_REPAIR)
set slew_repair [expr {[info exists ::env(ANTENNA_SLEW_REPAIR)] && $::env(ANTENNA_SLEW_REPAIR) eq "1"}]
set targeted [expr {[info exists ::env(ANTENNA_TARGETED_ROUND)] && $::env(ANTENNA_TARGETED_ROUND) eq "1"}]

load_corners
read_stage $::env(ANTENNA_INPUT)
fast_rc
define_process_corner -ext_model_index 0 routed
set ::clock_tree_built 1
set block [ord::get_db_block]

# The ECO names nets apart from instances, since the SPEF reader drops the inner
# nodes of such a net; a database from before it gets the same treatment here
puts "antenna: [rename_nets_apart] nets renamed apart from instances"

proc signal_nets {} {
    lmap net [$::block getNets] { expr {[$net getSigType] in {POWER GROUND} || [$net isSpecial] ? [continue] : $net} }
}
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
}

set antennas [check_antennas -report_file $reports/antenna_$round.rpt]
puts "antenna: round $round starts with $antennas nets over the ratio"
set channel [open $reports/antenna_count.txt w]
puts $channel $antennas
close $channel

set changed_cells 0
set touched_nets 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
if {$antennas && $repair && !$targeted} {
    set cells [llength [$block getInsts]]
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30

    # Padding failures of the diodes' legalization are listed (flow/legal_check.tcl)
    check_legal "antenna: round $round" $reports/antenna_placement_$round.json
    set diodes [expr {[llength [$block getInsts]] - $cells}]
    puts "antenna: round $round added $diodes diodes"
    incr changed_cells $diodes
}

if {$repair && ($slew_repair || $targeted)} {
    estimate_parasitics -placement
    extract_routed 5_4_antenna_$round
    set before [report_routed "round $round, before the slew repair"]
}
if {$repair && $targeted} {
    source flow/targeted_repair.tcl
}
if {$repair && $slew_repair && ([dict get $before slew] || [dict get $before capacitance])} {
    # Record every cell and the pins of every signal net
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set connections [dict create]
    foreach net [signal_nets] {
        dict set connections [$net getName] [net_pins $net]
    }

    # The global router's view of the routed design, so that the nets that the
    # repair changes get guides of their own among the others
    set_routing_layers -signal met1-met5 -clock met3-met5
    foreach layer {met1 met2 met3 met4 met5} adjustment {0.0 0.0 0.0 0.0 0.1} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set start [clock seconds]
    global_route -start_incremental
    puts "antenna: incremental global route set up in [expr {[clock seconds] - $start}] s"

    # Case analysis holds scan_en and scan_mode constant, and repair skips a
    # constant net; the ECO stage lifts it in the same way. The margins are the
    # ECO's.
    unset_case_analysis [get_ports {scan_en scan_mode}]
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]
    set start [clock seconds]
    repair_design -slew_margin 20 -cap_margin 20
    puts "antenna: repair of slew and capacitance took [expr {[clock seconds] - $start}] s"
    report_routed "round $round, after the slew repair, changed nets estimated"

    # Stronger drivers make some paths faster: repair hold at both corners to 50 ps,
    # where the ECO aims at 80 ps and r9's sign-off read 36 ps at ff at worst
    set start [clock seconds]
    repair_timing -hold -hold_margin 0.05
    puts "antenna: hold repair took [expr {[clock seconds] - $start}] s"

    # Legalize the new and resized cells alone, every other placed cell locked
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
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
    check_legal "antenna: round $round, slew repair" $reports/antenna_placement_${round}_slew.json
    incr changed_cells [llength $changed]
    puts "antenna: round $round, slew repair: [llength $changed] cells new or resized,\
        [expr {[llength [$block getInsts]] - [dict size $placed]}] added"

    # Remove the wires of each net whose pins changed or whose cells moved or were
    # resized, take off its non-default rule as the ECO does, and guide it again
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
    dict for {name net} $touched {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set touched_nets [dict size $touched]
    set start [clock seconds]
    global_route -end_incremental -congestion_iterations 100 -allow_congestion
    puts "antenna: round $round, wires of $touched_nets nets removed and guided again in\
        [expr {[clock seconds] - $start}] s"
    report_routed "round $round, after the repair, changed nets estimated"
}

set channel [open $reports/antenna_changed.txt w]
puts $channel [expr {$changed_cells + $touched_nets}]
close $channel
write_db $flow_dir/5_4_antenna_placed.odb
