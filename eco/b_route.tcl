# Route session of the B step

source flow/load.tcl
set b_dir $::env(B_DIR)
set reports $b_dir/reports
read_db $b_dir/5_2_b_edit.odb
set block [ord::get_db_block]
source $reports/b_before.tcl

# Read the nets that the change touched
set channel [open $reports/b_touched.txt]
set touched [dict create]
foreach name [split [string trim [read $channel]] \n] {
    dict set touched $name 1
}
close $channel

# Count the markers of a router report, all and those on touched nets. A route
# that left no marker writes an empty report.
proc count_markers {path} {
    set all 0
    set on_touched 0
    if {![file exists $path]} {
        return [list 0 0]
    }
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set line [string trim $line]
        if {[string match "violation type:*" $line]} {
            incr all
        } elseif {[string match "srcs:*" $line]} {
            foreach source [lrange $line 1 end] {
                if {[string match net:* $source] && [dict exists $::touched [string range $source 4 end]]} {
                    incr on_touched
                    break
                }
            }
        }
    }
    close $channel
    return [list $all $on_touched]
}

# Take the markers of the A step's last route, its ECO's where it had one
set a_report $flow_dir/reports/route_drc.rpt
if {[file exists $flow_dir/reports/eco_drc.rpt]} {
    set a_report $flow_dir/reports/eco_drc.rpt
}
lassign [count_markers $a_report] markers_before touched_before
puts "b_route: A step route: $markers_before markers in $a_report, $touched_before of them on the touched nets"

# Route the nets without wires on the session's threads. Each round reworks
# every marker left in the A step's route, so the rounds are bounded.
set iterations 16
if {[info exists ::env(B_ROUTE_ITERATIONS)]} {
    set iterations $::env(B_ROUTE_ITERATIONS)
}
set start [clock seconds]
detailed_route -output_drc $reports/b_drc.rpt -verbose 1 -droute_end_iter $iterations
puts "b_route: detailed route to round $iterations at [ord::thread_count] threads took [expr {[clock seconds] - $start}] s"
lassign [count_markers $reports/b_drc.rpt] markers touched_after
puts "b_route: B step route: $markers markers, $touched_after of them on the touched nets"

# Count the antenna violations. A repair would add diodes, which a metal-only
# change can't.
set touched_antennas {}
dict for {name flag} $touched {
    if {[$block findNet $name] ne "NULL" && [check_antennas -net $name] > 0} {
        lappend touched_antennas $name
    }
}
foreach name $touched_antennas {
    check_antennas -net $name -verbose
}
set antennas [check_antennas -report_file $reports/b_antennas.rpt]
puts "b_route: $antennas antenna violations against $antennas_before before, [llength $touched_antennas] on touched nets: $touched_antennas"

# Find the touched nets that break the rules now and did not before the change
set channel [open $reports/b_antennas_before.rpt]
set violated [dict create]
foreach {line name} [regexp -all -inline -line {^Net: (\S+)} [read $channel]] {
    dict set violated $name 1
}
close $channel
set new_antennas [lmap name $touched_antennas { expr {[dict exists $violated $name] ? [continue] : $name} }]

# Find signal nets that have pins to join but no wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} {
            puts "b_route: [$net getName] has no wire"
        }
    }
}
puts "b_route: $unrouted unrouted nets"

# Compare every cell with the record of the start database
set channel [open $reports/b_placement.txt]
set placed [dict create]
while {[gets $channel line] >= 0} {
    dict set placed [lindex $line 0] [lrange $line 1 end]
}
close $channel
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $placed $name] || [dict get $placed $name] ne $cell} {
        incr changed
    }
}
set removed [llength [lmap name [dict keys $placed] { expr {[$block findInst $name] ne "NULL" ? [continue] : $name} }]]
puts "b_route: $changed cells added, moved or resized and $removed removed since the start database"

# Refuse a route that left nets open, added markers on them or antenna violations,
# or changed a cell
set faults {}
if {$unrouted} {
    lappend faults "$unrouted unrouted nets"
}
if {$markers > $markers_before} {
    lappend faults "$markers router markers against $markers_before before"
}
if {$antennas > $antennas_before} {
    lappend faults "$antennas antenna violations against $antennas_before before"
}
if {[llength $new_antennas]} {
    lappend faults "antenna violations on [llength $new_antennas] touched nets: $new_antennas"
}
if {$changed || $removed} {
    lappend faults "$changed cells added, moved or resized and $removed removed"
}
if {[llength $faults]} {
    write_db $b_dir/5_2_b_refused.odb
    error "b_route: [join $faults {; }]; the route is in 5_2_b_refused.odb"
}

# Hand the routed database to the A step's final stage
set routed $::env(B_ROUTED)
write_db $b_dir/$routed.odb
puts "b_route: wrote $routed.odb, [expr {[clock seconds] - $stage_start}] s since the B step started"
