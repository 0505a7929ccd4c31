# Detailed route

source flow/load.tcl
read_stage 5_1_grt

set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# Route in passes until the markers are gone or stop falling. Each pass runs the
# router's own schedule to its 16th round, a later one starting from the wires that
# the pass before left. Routing stops when a pass leaves more than four fifths of
# the markers it started with, or after four passes. r3 stopped after four rounds
# with 18,671 markers, still falling by two thirds a round.
set rounds 16
set passes 4
set violations -1
for {set pass 1} {$pass <= $passes} {incr pass} {
    set start [clock seconds]
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter $rounds
    set before $violations
    set violations [count_violations $reports/route_drc.rpt]
    puts "droute: pass $pass took [expr {[clock seconds] - $start}] s, $violations routing violations"
    if {$violations == 0} {
        break
    }
    if {$before > 0 && $violations > 0.8 * $before} {
        puts "droute: pass $pass took fewer than a fifth of $before markers away, routing stops"
        break
    }
}

# Repair antennas that the detailed wires broke, one round at a time, where
# DROUTE_ANTENNA_ROUNDS asks for it (none by default). Each round reroutes the nets
# that got a diode, so it costs another pass of the router: on m3 the first round's
# 3,444 diodes left 35,651 markers in the router's first round and took 3,675 s, the
# second 5,694 s and left 226 markers. The ECO stage repairs them instead, with its
# own edits, so that one route serves both. The diodes are legalized with a free
# site kept beside every tie cell (npc.2). One iteration a round: the repair warns
# (GRT-0121) that more serve only a global route.
set rounds 0
if {[info exists ::env(DROUTE_ANTENNA_ROUNDS)]} {
    set rounds $::env(DROUTE_ANTENNA_ROUNDS)
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
for {set round 1} {$round <= $rounds} {incr round} {
    set antennas [check_antennas -report_file $reports/route_antennas_$round.rpt]
    puts "droute: $antennas antenna violations"
    if {$antennas == 0} {
        break
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30
    set start [clock seconds]
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter $rounds
    puts "droute: detailed route after antenna repair took [expr {[clock seconds] - $start}] s"
    set violations [count_violations $reports/route_drc.rpt]
    puts "droute: $violations routing violations"
}
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "droute: $antennas antenna violations"

# Find signal nets that have pins to join but no wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} {
            puts "droute: [$net getName] has no wire"
        }
    }
}
puts "droute: $unrouted unrouted nets"

# Write the database and go on to fill and GDS with markers left, so that sign-off
# judges them in its routing, antenna, DRC and LVS checks; an unrouted net stops
# the flow, since the layout would then lack a connection that no check names.
write_stage 5_2_route
if {$unrouted} {
    error "droute: $unrouted unrouted nets"
}
if {$violations || $antennas} {
    puts "droute: WARNING $violations routing violations and $antennas antenna violations left to sign-off"
}
