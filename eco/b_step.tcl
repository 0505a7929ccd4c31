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

# Rewire the spare cells
source eco/b_edit.tcl
source flow/router_pins.tcl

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

# Remove a net's wires and route it with the touched nets, once
proc release_net {net} {
    if {$net in $::touched} {
        return 0
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend ::touched $net
    return 1
}

# Release the nets listed in B_RELEASE_NETS before the first attempt, for example
# those that an earlier run's attempt listed in its b_release_nets file
if {[info exists ::env(B_RELEASE_NETS)] && $::env(B_RELEASE_NETS) ne ""} {
    set channel [open $::env(B_RELEASE_NETS)]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set cleared 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            error "b_step: $::env(B_RELEASE_NETS) names $name, which is no signal net of the database"
        }
        incr cleared [release_net $net]
    }
    puts "b_step: wires of $cleared nets listed in $::env(B_RELEASE_NETS) removed, [llength $touched] nets to route"
}

# Hand the edited design to the route session
write_def $b_dir/5_2_b_edit.def
set ::env(B_START) $start_database
set ::env(B_STAGE_START) $stage_start

# Route in a new session until the touched nets are clean. Every pin is accessed by
# a via inside its li1, so that li1 stays as the A step left it. Should the router
# name a pin of a net that the change left alone (DRT-1231), or leave markers on
# the touched nets, that net, or every held net that passes close to a marker, is
# routed in the next attempt with the touched nets. The route session keeps such a
# net's wires away from the markers, and lays them again there alone.
set attempts 4
if {[info exists ::env(B_ROUTE_ATTEMPTS)]} {
    set attempts $::env(B_ROUTE_ATTEMPTS)
}
set routed 0
set markers_before {}
set ::env(B_PREVIOUS_MARKERS) ""
set ::env(B_FULL_NETS) ""

# Start the jumpers at a margin of 50%. At 20% the first attempt on m3n (run h_b4)
# left new antenna violations on release_d1, spare[0] and stack_fill_relay_2.
if {![info exists ::env(B_JUMPER_MARGIN)] || $::env(B_JUMPER_MARGIN) eq ""} {
    set ::env(B_JUMPER_MARGIN) 50
}
for {set attempt 1} {$attempt <= $attempts && !$routed} {incr attempt} {
    write_db $b_dir/5_2_b_edit.odb
    set channel [open $reports/b_touched.txt w]
    puts $channel [join [lmap net $touched { $net getName }] \n]
    close $channel
    set log $b_dir/logs/b_route_$attempt.log
    puts "b_step: route attempt $attempt of $attempts, log in $log"
    file delete $reports/b_release_nets.txt
    set failed [catch {exec openroad -no_init -exit -threads [ord::thread_count] -python eco/b_route.py |& tee $log >@ stdout}]
    foreach name {b_drc.rpt b_release_nets.txt} {
        if {[file exists $reports/$name]} {
            file copy -force $reports/$name $reports/[file rootname $name]_$attempt[file extension $name]
        }
    }
    if {!$failed} {
        set routed 1
        break
    }
    lappend markers_before $reports/b_drc_$attempt.rpt
    set ::env(B_PREVIOUS_MARKERS) [join $markers_before]

    # Find the pins without an access point, or the held nets beside markers, or
    # else the reason the session gave
    set channel [open $log]
    set text [read $channel]
    close $channel
    set matches [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
    set pins [lsort -unique [lmap {match pin} $matches { set pin }]]
    set neighbours {}
    if {[file exists $reports/b_release_nets.txt]} {
        set channel [open $reports/b_release_nets.txt]
        set neighbours [split [string trim [read $channel]] \n]
        close $channel
    }
    set reasons [regexp -all -inline -line {^(?:b_route: .*|\[ERROR .*|\w+Error: .*)$} $text]
    set reason [expr {[llength $reasons] ? [lindex $reasons end] : "no reason given, the session may have crashed"}]
    set antennas [regexp {^b_route: .*antenna violations on} $reason]
    if {![llength $pins] && ![llength $neighbours] && !$antennas} {
        error "b_step: the route session failed: $reason (see $log)"
    }

    # Widen the margin of the jumpers where a touched net kept an antenna violation,
    # and route such a net in full from the next attempt (eco/b_route.py)
    if {$antennas} {
        incr ::env(B_JUMPER_MARGIN) 30
        set channel [open $reports/b_antenna_nets.txt]
        # Names stay text, one a line, since a list would take the backslashes of
        # names such as spare\[0\] as escapes
        set ::env(B_FULL_NETS) [string trim "$::env(B_FULL_NETS)\n[string trim [read $channel]]"]
        close $channel
        puts "b_step: jumpers at a margin of $::env(B_JUMPER_MARGIN)% from the next attempt, nets routed in full: $::env(B_FULL_NETS)"
    }
    if {![llength $pins]} {
        puts "b_step: $reason"
    }
    set cleared 0
    foreach name $neighbours {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "b_step: the route session named $name, which is no net of the database"
        }
        incr cleared [release_net $net]
    }
    foreach pin $pins {
        lassign [router_pin $block $pin b_step] inst term
        set net [$term getNet]
        puts "b_step: DRT-1231 on $pin, net [$net getName]"
        incr cleared [release_net $net]
    }

    # A touched pin without a via inside its li1 can't be routed without a change
    # of li1, which the base layers forbid
    if {!$cleared && [llength $pins]} {
        error "b_step: no access point inside the li1 of touched pins [join $pins {, }]"
    }
    if {!$cleared && !$antennas} {
        error "b_step: the route session failed on touched nets alone: $reason (see $log)"
    }
    write_def $b_dir/5_2_b_edit.def
    puts "b_step: wires of $cleared more nets removed, [llength $touched] nets to route"
}
if {!$routed} {
    error "b_step: the touched nets are still not routed clean after $attempts attempts: $reason (see $log)"
}
file delete $b_dir/5_2_b_edit.odb $b_dir/5_2_b_edit.def $b_dir/5_2_b_route.def
puts "b_step: done in [expr {[clock seconds] - $stage_start}] s"
