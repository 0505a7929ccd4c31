# Route session of the ECO

read_stage 5_3_eco_placed
fast_rc
define_process_corner -ext_model_index 0 routed
set block [ord::get_db_block]
source $reports/eco_before.tcl

# Route on the session's threads, to the router's 16th round by default. On m3 the
# repair moved 922 cells and left 5,002 nets to route, and the router's first round
# left 73,652 markers, its second 22,449 and its sixth 3,541, so a bound of one or
# two rounds would leave the route far dirtier than before the ECO. On n6 the whole
# design's route fell from 70,434 markers to 173 by its 13th round and was still
# falling at its 16th (96, then 94), each late round taking 3 to 7 minutes on one
# busy region, so the bound is 24 rounds.
set iterations 24
if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
    set iterations $::env(ECO_ROUTE_ITERATIONS)
}
set start [clock seconds]
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter $iterations
puts "eco: detailed route to round $iterations at [ord::thread_count] threads took [expr {[clock seconds] - $start}] s"
set markers [count_violations $reports/eco_drc.rpt]
puts "eco: $markers router markers after the ECO, $markers_before before"

# Repair the antennas that the route left, and route again. A router stopped here
# by DRT-1231 ends the session, and the next attempt starts over. On m4 the route
# left 236 antenna nets, all of them nets that it had laid anew, and no repair
# followed, since a round ran only where the count had risen above the 304 before
# the ECO; a round runs wherever one is left. Each round is another detailed route
# of the whole die (3,693 s on n4 for 64 nets left), so none runs by default
# (ECO_ANTENNA_ROUNDS=0, as n6 ran), and sign-off judges the antennas that the
# route leaves.
set rounds 0
if {[info exists ::env(ECO_ANTENNA_ROUNDS)]} {
    set rounds $::env(ECO_ANTENNA_ROUNDS)
}
set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
puts "eco: $antennas antenna violations after the route, $antennas_before before"
# One iteration a round: the repair warns (GRT-0121) that more serve only a global
# route, and on m3's first round its later iterations added 930 of 3,444 diodes.
for {set round 1} {$round <= $rounds && $antennas > 0} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    set start [clock seconds]
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 -droute_end_iter $iterations
    puts "eco: detailed route after antenna repair $round took [expr {[clock seconds] - $start}] s"
    set markers [count_violations $reports/eco_drc.rpt]
    set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
    puts "eco: $markers router markers and $antennas antenna violations after antenna repair $round"
}

# Find signal nets that have pins to join but no wire
set unrouted 0
foreach net [signal_nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} {
            puts "eco: [$net getName] has no wire"
        }
    }
}
puts "eco: $unrouted unrouted nets"

# Write the database before extraction
write_stage 5_3_eco

# Report the repaired design as the functional mode times it, with the test pins
# held again by the constraints
extract_corners
set after [report_figures "after repair"]
report_checks -path_delay max -scenes ss -format end -group_path_count 10
report_checks -path_delay min -scenes {ss ff} -format end -group_path_count 20
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added in [expr {[clock seconds] - $stage_start}] s"

# Refuse a result that lost routes. One that dirtied the route or made timing worse
# is kept, since the sign-off run measures each of those classes on the final
# database, and a refusal here ended `make signoff` before it: on m4 the route before
# the ECO had no marker and the ECO's route left 90, while setup went from -1.136 ns
# to -0.910 ns, hold was met at ss and the slew misses fell from 4,265 to 1,775.
# Each such fault is printed and written to reports/eco_faults.rpt.
if {$unrouted} {
    error "eco: $unrouted unrouted nets"
}
set faults {}
if {$markers > $markers_before} {
    lappend faults "$markers router markers against $markers_before before"
}
if {$antennas > $antennas_before} {
    lappend faults "$antennas antenna violations against $antennas_before before"
}
foreach key {setup_wns hold_ss hold_ff} {
    if {[dict get $after $key] < min(0.0, [dict get $before $key])} {
        lappend faults [format "%s %.3f ns against %.3f ns before" $key [dict get $after $key] [dict get $before $key]]
    }
}
foreach key {slew capacitance} {
    if {[dict get $after $key] > [dict get $before $key]} {
        lappend faults "[dict get $after $key] $key violations against [dict get $before $key] before"
    }
}
set channel [open $reports/eco_faults.rpt w]
foreach fault $faults {
    puts "eco: worse than before the ECO: $fault"
    puts $channel $fault
}
close $channel
puts "eco: [llength $faults] figures worse than before the ECO, listed in $reports/eco_faults.rpt"
