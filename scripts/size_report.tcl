# Cells and cell area by unit
#
# Reads the database named by SIZE_DATABASE and prints one line a unit. Taps, fill
# and decaps are left out, as are the SRAMs, so the total is the cell count that
# the plan's size refers to.

read_db $::env(SIZE_DATABASE)
set block [ord::get_db_block]

# Map an instance name to its unit
proc unit_of {name} {
    set name [string map {\\ ""} $name]
    if {[regexp {u_freemap/} $name]} { return "free maps" }
    if {[regexp {^g_lane\[[0-9]+\]\.u_lane/u_clock_gate/} $name]} { return "lane clock gates" }
    if {[regexp {^g_lane\[[0-9]+\]\.} $name]} { return "lanes" }
    if {[regexp {^g_bank\[[0-9]+\]\.} $name]} { return "bank wrappers" }
    if {[regexp {^spare_} $name]} { return "spare groups" }
    if {[regexp {^u_(traverse|setup|decode|fetch|reader|slot|regs|regport|stall_hub)/} $name -> unit]} {
        return $unit
    }
    if {[regexp {^u_[a-z_]*(sync|reset)[a-z_]*/} $name]} { return "synchronizers" }
    set leaf [regsub {^.*/} $name ""]
    if {[regexp {^(clkbuf|clkload|clock_|cts)} $leaf]} { return "clock tree" }
    if {[regexp {^(hold)[0-9]} $leaf]} { return "hold buffers" }
    if {[regexp {^(wire|gain|load_slew|input|output|rebuffer|split|max_cap|max_length|fanout)[0-9]} $leaf]} {
        return "repair buffers"
    }
    return "other"
}

set counts [dict create]
set flops [dict create]
set areas [dict create]
set total_count 0
set total_flops 0
set total_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    if {[regexp {tapvpwr|__fill|__decap} [$master getName]]} {
        continue
    }
    set unit [unit_of [$inst getName]]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    dict incr counts $unit
    dict incr flops $unit [expr {[$master isSequential] ? 1 : 0}]
    if {![dict exists $areas $unit]} {
        dict set areas $unit 0.0
    }
    dict set areas $unit [expr {[dict get $areas $unit] + $area}]
    incr total_count
    incr total_flops [expr {[$master isSequential] ? 1 : 0}]
    set total_area [expr {$total_area + $area}]
}

# Report largest first
set units [lsort -command {apply {{a b} {
    expr {[dict get $::counts $b] - [dict get $::counts $a]}
}}} [dict keys $counts]]
puts [format "size: %-18s %8s %8s %12s" unit cells flops "area um2"]
foreach unit $units {
    puts [format "size: %-18s %8d %8d %12.0f" $unit [dict get $counts $unit] [dict get $flops $unit] [dict get $areas $unit]]
}
puts [format "size: %-18s %8d %8d %12.0f" total $total_count $total_flops $total_area]
if {$total_count == 0} {
    puts "size: FAIL no cells in $::env(SIZE_DATABASE)"
    exit 1
}
