# Detours in a global route: the signal nets whose guides cover more than twice
# the half perimeter of their pins' box plus 100 um, counted from the guides kept
# in the database (gcells covered, less one, times the gcell pitch). A report, not
# a check: it judges no limit.
#   DB=build/flow/5_1_grt.odb openroad -no_init -exit scripts/guide_detours.tcl
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    error "guide_detours: set DB to a database with global-route guides"
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid_x [[$block getGCellGrid] getGridX]
set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set total 0
set detoured 0
set excess 0.0
set rows {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set guides [$net getGuides]
    if {![llength $guides]} {
        continue
    }
    set cells [dict create]
    foreach guide $guides {
        set box [$guide getBox]
        for {set x [expr {[$box xMin] / $step}]} {$x <= ([$box xMax] - 1) / $step} {incr x} {
            for {set y [expr {[$box yMin] / $step}]} {$y <= ([$box yMax] - 1) / $step} {incr y} {
                dict set cells $x,$y 1
            }
        }
    }
    set length [expr {([dict size $cells] - 1) * $step / double($dbu)}]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set half_perimeter [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
    incr total
    if {$length > 2 * $half_perimeter + 100} {
        incr detoured
        set excess [expr {$excess + $length - $half_perimeter}]
        lappend rows [list $length $half_perimeter [$net getName]]
    }
}
if {!$total} {
    error "guide_detours: no net in $::env(DB) has guides"
}
puts [format "guides: gcell %.2f um, %d nets, %d with guide length over 2 HPWL + 100 um, %.0f um beyond HPWL" \
    [expr {$step / double($dbu)}] $total $detoured $excess]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
    puts [format "guides: %8.0f um guide, %8.0f um HPWL, %s" {*}$row]
}
