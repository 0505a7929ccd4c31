# Detailed route

source flow/load.tcl
read_stage 5_1_grt

set block [ord::get_db_block]
set reports $flow_dir/reports
file mkdir $reports

# Route on the global route's guides, with the session's threads. The router stops
# after its third optimization round, the fourth in all: on p8 the first left
# 115,196 markers and each took about 15 minutes at 8 threads, so its default 64
# would not end in a working day. What is left is reported, and judged at sign-off.
set start [clock seconds]
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 -droute_end_iter 3
puts "droute: detailed route took [expr {[clock seconds] - $start}] s"

set violations [count_violations $reports/route_drc.rpt]
puts "droute: $violations routing violations"

# Repair antennas that the detailed wires broke, one round at a time. Each round
# reroutes the nets that got a diode, so it costs another pass of the router.
for {set round 1} {$round <= 2 && $violations == 0} {incr round} {
    set antennas [check_antennas -report_file $reports/route_antennas_$round.rpt]
    puts "droute: $antennas antenna violations"
    if {$antennas == 0} {
        break
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    set start [clock seconds]
    detailed_route -output_drc $reports/route_drc.rpt -verbose 1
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
