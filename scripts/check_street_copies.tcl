# Street copies of the window register
#
# Every traverse flop that reaches a lane must reach the lanes of one street only,
# and both streets must have the same number of such flops. A merged copy reaches
# both streets.

set database [expr {[info exists ::env(STREET_DATABASE)] ? $::env(STREET_DATABASE) : "$::env(FLOW_DIR)/1_synth.odb"}]
if {![file exists $database]} {
    puts "street_copies: FAIL no database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# Street of a lane: its banks' column is lane mod 4, streets lie between columns 0-1 and 2-3
proc street_of {lane} {
    return [expr {($lane % 4) / 2}]
}

# Streets reached from a net, through buffers and inverters
proc streets_from {net} {
    set streets {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [string map {\\ ""} [$inst getName]]
            if {[regexp {^g_lane\[([0-9]+)\]\.} $name -> lane]} {
                lappend streets [street_of $lane]
                continue
            }
            if {[regexp {__(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return [lsort -unique $streets]
}

# Sort traverse's flops by the streets that they reach
set counts [dict create 0 0 1 0]
set both {}
foreach inst [$block getInsts] {
    if {![string match u_traverse/* [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set streets [streets_from [$iterm getNet]]
        if {[llength $streets] == 1} {
            dict incr counts [lindex $streets 0]
        } elseif {[llength $streets] > 1} {
            lappend both [$inst getName]
        }
    }
}
puts "street_copies: $database"
puts "street_copies: [dict get $counts 0] flops reach street 0 only, [dict get $counts 1] street 1 only, [llength $both] both"
set failed 0
if {[llength $both]} {
    puts "street_copies: FAIL [llength $both] flops reach both streets, for example [lrange $both 0 2]"
    set failed 1
}
if {[dict get $counts 0] == 0 || [dict get $counts 0] != [dict get $counts 1]} {
    puts "street_copies: FAIL the streets' copies differ in size"
    set failed 1
}
if {$failed} {
    exit 1
}
puts "street_copies: PASS"
