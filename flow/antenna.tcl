# Antenna rounds on the ECO's routed database
#
# The ECO's own route lays every wire again, and its diodes can't be placed for that
# route beforehand: placed for the detailed route that it replaces (runs e6 and r9)
# they left 535 nets over the ratio, and placed for its global route (run e8) they
# left 237 and lengthened the clock net clock_express_35_repeated_net from 1,836 um
# to 2,850 um, which broke hold by 0.734 ns. Each round here repairs the routed nets
# that check_antennas names, with diodes beside their gates, and routes them again
# among the wires that stand.
# Probe x2 ran one round on run e6's ECO database (535 nets): the repair added 3,250
# diodes, the route reached no marker in 2,578 s on 4 threads, and 80 nets were
# left; r11 ran the same round in the flow and also left 80. A second round takes
# the nets that the first one left. ANTENNA_ROUNDS sets the number of rounds (2 by
# default; 0 copies the ECO's database). ANTENNA_SLEW_REPAIR=1 adds a repair of slew,
# capacitance and hold on the round's own extraction (flow/antenna_round.tcl, off by
# default after probe x3). A round that changes nothing ends the stage. A route that stops on a pin without an access point (DRT-1231, x2's
# first attempt, u_fetch/fetch_pc[23]) gets the wires of that pin's net removed,
# and the round's route starts again in a new session, as in the ECO stage.

source flow/load.tcl
set reports $flow_dir/reports
file mkdir $reports

# Route session of a round: route, count, write
if {[info exists ::env(ANTENNA_ROUTE_SESSION)]} {
    read_stage 5_4_antenna_placed
    set start [clock seconds]
    detailed_route -output_drc $reports/antenna_drc.rpt -verbose 1 -droute_end_iter 24
    puts "antenna: detailed route at [ord::thread_count] threads took [expr {[clock seconds] - $start}] s,\
        [count_violations $reports/antenna_drc.rpt] router markers"
    write_db $flow_dir/5_4_antenna_routed.odb
    exit
}

set rounds 2
if {[info exists ::env(ANTENNA_ROUNDS)] && $::env(ANTENNA_ROUNDS) ne ""} {
    set rounds $::env(ANTENNA_ROUNDS)
}
# After those rounds come ANTENNA_TARGETED targeted rounds (2 by default; 0 leaves
# them out), each buffering the SRAM inputs that diodes can't cure and the nets over
# the slew or capacitance limit along their routed wires (flow/targeted_repair.tcl),
# and one more round of diodes for what their routes leave.
set targeted 2
if {[info exists ::env(ANTENNA_TARGETED)] && $::env(ANTENNA_TARGETED) ne ""} {
    set targeted $::env(ANTENNA_TARGETED)
}
set total [expr {$targeted ? $rounds + $targeted + 1 : $rounds}]
# ANTENNA_RESUME=N starts a stopped stage again at round N from the routed database
# of the round before it (5_4_antenna_round.odb), which a stage that stops in a
# repair session leaves. It is for a stage whose earlier rounds would run as they
# did, since nothing that they read has changed, and it is no stamp knob: run r15
# resumed r14's stage at round 3, after round 3's placement check had stopped it.
set stage_start [clock seconds]
set input 5_3_eco
set first 1
if {[info exists ::env(ANTENNA_RESUME)] && $::env(ANTENNA_RESUME) ne ""} {
    set first $::env(ANTENNA_RESUME)
    if {$first > 1} {
        if {![file exists $flow_dir/5_4_antenna_round.odb]} {
            error "antenna: ANTENNA_RESUME=$first needs the routed database of round [expr {$first - 1}],\
                5_4_antenna_round.odb, which is not in $flow_dir"
        }
        set input 5_4_antenna_round
        puts "antenna: resumed at round $first from 5_4_antenna_round.odb"
    }
}
for {set round $first} {$round <= $total + 1} {incr round} {
    # A session of its own reads the round's starting database and repairs it
    # (flow/antenna_round.tcl); the session after the last round only counts
    set log $flow_dir/logs/antenna_repair_$round.log
    exec env FLOW_DIR=$flow_dir ANTENNA_INPUT=$input ANTENNA_ROUND=$round \
        ANTENNA_REPAIR=[expr {$round <= $total}] ANTENNA_TARGETED_ROUND=[expr {$round > $rounds && $round <= $rounds + $targeted}] openroad -no_init -exit -threads 1 \
        flow/antenna_round.tcl |& tee $log >@ stdout
    set channel [open $reports/antenna_count.txt]
    set antennas [string trim [read $channel]]
    close $channel
    set channel [open $reports/antenna_changed.txt]
    set changed [string trim [read $channel]]
    close $channel
    if {$round > $total || (!$changed && $round == $total)} {
        break
    }
    if {!$changed} {
        continue
    }

    # Route the round, removing the wires of each net whose pin the router can't
    # reach and starting again
    set routed 0
    for {set attempt 1} {$attempt <= 4 && !$routed} {incr attempt} {
        set log $flow_dir/logs/antenna_route_${round}_$attempt.log
        puts "antenna: round $round, route attempt $attempt, log in $log"
        if {![catch {exec env ANTENNA_ROUTE_SESSION=1 FLOW_DIR=$flow_dir openroad -no_init -exit \
                -threads [ord::thread_count] flow/antenna.tcl |& tee $log >@ stdout}]} {
            set routed 1
            break
        }
        set channel [open $log]
        set text [read $channel]
        close $channel
        set pins [lsort -unique [lmap {match pin} \
            [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] { set pin }]]
        if {![llength $pins]} {
            error "antenna: the route session failed without DRT-1231, see $log"
        }
        set script [string cat \
            "source flow/load.tcl\n" \
            "read_stage 5_4_antenna_placed\n" \
            "set block \[ord::get_db_block\]\n" \
            "foreach pin [list $pins] {\n" \
            "    set slash \[string last / \$pin\]\n" \
            "    set inst \[\$block findInst \[string range \$pin 0 \[expr {\$slash - 1}\]\]\]\n" \
            "    set term \[\$block findBTerm \$pin\]\n" \
            "    if {\$inst ne \"NULL\"} { set term \[\$inst findITerm \[string range \$pin \[expr {\$slash + 1}\] end\]\] }\n" \
            "    if {\$term eq \"NULL\" || \[\$term getNet\] eq \"NULL\"} { error \"antenna: the router named \$pin, which is no connected pin\" }\n" \
            "    set net \[\$term getNet\]\n" \
            "    puts \"antenna: DRT-1231 on \$pin, wires of net \[\$net getName\] removed\"\n" \
            "    if {\[\$net getWire\] ne \"NULL\"} { odb::dbWire_destroy \[\$net getWire\] }\n" \
            "}\n" \
            "write_db $flow_dir/5_4_antenna_placed.odb\n"]
        set channel [open $flow_dir/antenna_cure.tcl w]
        puts $channel $script
        close $channel
        exec env FLOW_DIR=$flow_dir openroad -no_init -exit -threads 1 $flow_dir/antenna_cure.tcl |& tee -a $log >@ stdout
    }
    if {!$routed} {
        error "antenna: round $round still stopped on pins without access point after 4 attempts"
    }
    file rename -force $flow_dir/5_4_antenna_routed.odb $flow_dir/5_4_antenna_round.odb
    set input 5_4_antenna_round
}

# The last session wrote the round's result, repaired no further, as the placed file.
# The router's report of the final database is the last round's, or the ECO's where
# no round routed, so that the B step finds the markers that it starts from.
if {$round == 1} {
    file copy -force $reports/eco_drc.rpt $reports/antenna_drc.rpt
}
file rename -force $flow_dir/5_4_antenna_placed.odb $flow_dir/5_4_antenna.odb
file delete $flow_dir/5_4_antenna_round.odb $flow_dir/antenna_cure.tcl \
    {*}[glob -nocomplain $flow_dir/5_4_antenna_*_ss.spef $flow_dir/5_4_antenna_*_ff.spef]
puts "antenna: $antennas nets over the ratio after [expr {$round - 1}] rounds, stage took\
    [expr {[clock seconds] - $stage_start}] s"
