# B step from spare cells

source flow/load.tcl
set b_dir $::env(B_DIR)
set reports $b_dir/reports
file mkdir $reports $b_dir/logs
if {![file exists $b_dir/views]} {
    file link -symbolic $b_dir/views [file normalize $flow_dir/views]
}

# Open the A step's final database, or another routed one named by B_START
set stage_start [clock seconds]
set start_database $flow_dir/6_final.odb
if {[info exists ::env(B_START)]} {
    set start_database $::env(B_START)
}
puts "b_step: reading $start_database"
read_db $start_database
read_sdc constraints/func.sdc
source flow/max_rc.tcl
if {[llength $::unmatched]} {
    error "constraints match nothing: [join $::unmatched {; }]"
}
set block [ord::get_db_block]

# Count the antenna violations of the route as it stands
set antennas_before [check_antennas -report_file $reports/b_antennas_before.rpt]
puts "b_step: $antennas_before antenna violations before the change"

# Record every cell and the pins of every signal net
proc signal_nets {} {
    lmap net [$::block getNets] { expr {[$net getSigType] in {POWER GROUND} || [$net isSpecial] ? [continue] : $net} }
}
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
}
proc placement {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
set connections [dict create]
foreach net [signal_nets] {
    dict set connections [$net getName] [net_pins $net]
}
set placed [placement]
set channel [open $reports/b_placement.txt w]
dict for {name cell} $placed {
    puts $channel [list $name {*}$cell]
}
close $channel

# Take the global router's view of the routed nets, with the settings of the A
# step's ECO stage, so that it follows each edit
set_routing_layers -signal met1-met5 -clock met3-met5
foreach layer {met1 met2 met3 met4 met5} adjustment {0.0 0.0 0.0 0.0 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
global_route -start_incremental
puts "b_step: incremental global route set up in [expr {[clock seconds] - $start}] s"

# Rewire the spare cells
source eco/b_edit.tcl

# Keep the record of the spare cells of each change
set channel [open $reports/b_spares.tsv w]
foreach change {change1 change2} {
    foreach inst [dict get $used $change] {
        puts $channel [join [list $change [$inst getName] [[$inst getMaster] getName]] \t]
    }
}
close $channel

# Refuse any cell that was added, removed, moved or resized
set after [placement]
set changed 0
dict for {name cell} $after {
    if {![dict exists $placed $name] || [dict get $placed $name] ne $cell} {
        incr changed
        puts "b_step: cell $name is new, moved or resized"
    }
}
set removed [llength [lmap name [dict keys $placed] { expr {[dict exists $after $name] ? [continue] : $name} }]]
puts "b_step: [dict size $after] cells, $changed added, moved or resized, $removed removed"
if {$changed || $removed} {
    error "b_step: the change must leave every placed cell as it is"
}

# Remove the wires of every net whose pins changed, and route them again
set touched {}
foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        lappend touched $net
    }
}
set destroyed 0
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "b_step: [llength $touched] nets touched, wires of $destroyed removed: [lmap net $touched { $net getName }]"
set channel [open $reports/b_touched.txt w]
puts $channel [join [lmap net $touched { $net getName }] \n]
close $channel

# Accept the overflow that the A step's global route left at the SRAM edges, as
# its ECO stage does
set start [clock seconds]
global_route -end_incremental -congestion_iterations 10 -allow_congestion
puts "b_step: incremental global route took [expr {[clock seconds] - $start}] s"

# Hand the figures before the change to the route session
set channel [open $reports/b_before.tcl w]
puts $channel [list set antennas_before $antennas_before]
puts $channel [list set stage_start $stage_start]
close $channel

# Route in a new session until the router finds an access point for every pin.
# Its route can stop with DRT-1231 on a pin whose net the change left alone, and
# routing that net from scratch cures it, so the wires of each net it names are
# removed and the route is started again.
set attempts 3
if {[info exists ::env(B_ROUTE_ATTEMPTS)]} {
    set attempts $::env(B_ROUTE_ATTEMPTS)
}
set routed 0
for {set attempt 1} {$attempt <= $attempts && !$routed} {incr attempt} {
    write_db $b_dir/5_2_b_edit.odb
    set log $b_dir/logs/b_route_$attempt.log
    puts "b_step: route attempt $attempt of $attempts, log in $log"
    if {![catch {exec openroad -no_init -exit -threads [ord::thread_count] eco/b_route.tcl |& tee $log >@ stdout}]} {
        set routed 1
        break
    }

    # Find the pins without an access point and remove their nets' wires
    set channel [open $log]
    set matches [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    set pins [lsort -unique [lmap {match pin} $matches { set pin }]]
    if {![llength $pins]} {
        error "b_step: the route session failed without DRT-1231, see $log"
    }
    set cleared 0
    foreach pin $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set term [$block findBTerm $pin]
        if {$inst ne "NULL"} {
            set term [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        }
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            error "b_step: the router named $pin, which is no connected pin of the database"
        }
        set net [$term getNet]
        puts "b_step: DRT-1231 on $pin, net [$net getName]"
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    if {!$cleared} {
        error "b_step: DRT-1231 again on nets that have no wire left: [join $pins {, }]"
    }
    puts "b_step: wires of $cleared more nets removed after DRT-1231"
}
if {!$routed} {
    error "b_step: detailed route still stopped on pins without access point after $attempts attempts"
}
file delete $b_dir/5_2_b_edit.odb
puts "b_step: done in [expr {[clock seconds] - $stage_start}] s"
