# Placement check after a legalization of new and resized cells, every other cell
# locked (the antenna stage's rounds and the timing stage)
#
# Such a legalization can leave a cell closer to a conb_1 or an and2_0 than their
# padding asks, since the cells beside it are locked: run r14's first diode round
# left g_lane[3].u_lane/_3175_ and spare_95_tie so, and its first targeted round
# stopped on them. Padding only keeps cells that break npc apart, and the final
# stage finds and mends such pairs (flow/npc_abutments.tcl), so padding failures
# are listed and the session goes on. Any other failure, or a report that can't be
# read, stops it.
proc check_legal {label report} {
    if {![catch {check_placement -verbose -report_file $report}]} {
        return
    }
    package require json
    if {![file exists $report]} {
        error "$label: the placement check failed and wrote no report $report"
    }
    set channel [open $report]
    set categories [dict get [json::json2dict [read $channel]] DPL category]
    close $channel
    if {![dict size $categories]} {
        error "$label: the placement check failed and its report $report names no failure"
    }
    dict for {category entry} $categories {
        set failing [lmap violation [dict get $entry violations] { dict get [lindex [dict get $violation sources] 0] name }]
        if {$category ne "Padding_failures"} {
            error "$label: placement check failed, $category: $failing"
        }
        puts "$label: padding failures at [join $failing {, }]"
    }
}
