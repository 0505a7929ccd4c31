# Global route

source flow/load.tcl
source flow/corners.tcl
load_corners
set ::clock_tree_built 1
read_stage 4_cts
fast_rc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
file mkdir $reports

# Signals on met1 to met5, clocks from met3 up
set_routing_layers -signal met1-met5 -clock met3-met5

# Keep back half of met1 and a quarter of met2 for the detailed router. On r3's route,
# which had every layer at full capacity here, the router's markers per gcell rose
# from 0.03 where global route filled 40 to 50% of met1 (pins and rails counted) to
# 0.56 at 90 to 100%, and from 0.05 to 0.28 on met2 above 60%; met3 and met4 held
# few. Cutting met3 and met4 as well (0.15 each, r3a) overflowed by 1,397 tracks at
# the mouths of the read channel between columns 1 and 2. This setting is read
# here only, since the placer would inflate cells by it. met5 keeps 0.1, since at
# zero the router stops counting the power straps against it.
# Since n7, 0.3 on met1 and 0.15 on met2. With half and a quarter kept back, the
# rounds that cleared overflow did so by detours: on n7's tree 423 nets had guides
# over twice their pin box's half perimeter plus 100 um, 543 mm of wire beyond it,
# many of them out along the die's south and north edges, and n7's failing reader
# paths ran on such wires (u_reader/net3983, 541 um across, routed 2,199 um). With
# 0.3 and 0.15 on the same tree (probe a1) 241 nets and 238 mm, the route took 18
# rounds against 24, setup on its wires read -0.328 ns against -0.383 ns, and the
# antenna repair after it added 3,162 diodes against 4,499 and left -0.352 ns
# against -0.934 ns. n7's detailed route had ended at no marker from the 0.5 guides.
set adjustments {0.3 0.15 0.0 0.0 0.1}
if {[info exists ::env(GROUTE_ADJUSTMENTS)]} {
    set adjustments $::env(GROUTE_ADJUSTMENTS)
}
foreach layer {met1 met2 met3 met4 met5} adjustment $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
puts "groute: layer adjustments $adjustments"

# A probe (GROUTE_PROBE=1) compares placements: it takes every non-default rule off,
# runs three rounds of rip-up, sets no limit on overflow and writes 5_1_probe
set probe [expr {[info exists ::env(GROUTE_PROBE)] && $::env(GROUTE_PROBE)}]

# Keep a free site beside every tie cell and left of every and2_0 in each
# legalization, since either beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

# Take every non-default rule off: the tree builder's on its root nets and the
# reg_clk trunk's. The router gives up a rule on a congested net one net at a time,
# and starts its rip-up rounds again after each, which took global route past 40
# minutes on p8. It gave up the trunk's rule on clock_register_0 on m4 (GRT-0273)
# while the database kept it, and each ECO route that laid that net anew under the
# rule left it open (m4e, m4b2). On the clean build n1 (commit a632001) it gave the
# rule up in the third iteration of the antenna repair's incremental route, and the
# next net's maze route stopped the stage:
#   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_register_0
#   [ERROR GRT-0183] Net net1264: heap underflow during 3D maze routing.
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        puts "groute: rule [$rule getName] taken off [$net getName]"
        $net setNonDefaultRule NULL
    }
}

# List the nets with a non-default rule, which the router gives their wider tracks
set ruled 0
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        puts "groute: [$net getName] has rule [$rule getName]"
        incr ruled
    }
}
puts "groute: $ruled nets with a non-default rule"

# Whether a point lies in one of a list of boxes
proc inside_any {boxes x y} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Overflow of each layer from the router's grid; with a file name, also a picture
# of the use of all layers in each cell of the grid, and the ten worst cells
proc congestion {{picture ""}} {
    set grid [$::block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    set columns [llength $xs]
    set rows [llength $ys]
    set total 0
    set hot {}
    set cell_use [lrepeat [expr {$columns * $rows}] 0.0]
    set cell_capacity [lrepeat [expr {$columns * $rows}] 0.0]
    set cell_overflow [lrepeat [expr {$columns * $rows}] 0]

    # Overflow more than 10 um inside an SRAM is the grid counting the macro's own
    # obstructions against the reduced capacity, and no wire goes there
    set inner {}
    set outer {}
    set margin [expr {10 * $::dbu}]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend inner [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
                [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
            lappend outer [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set ::overflow_away 0.0
    foreach name {met1 met2 met3 met4 met5} {
        set layer [$::tech findLayer $name]
        set capacity 0.0
        set usage 0.0
        set overflow 0.0
        set outside 0.0
        for {set x 0} {$x < $columns} {incr x} {
            for {set y 0} {$y < $rows} {incr y} {
                set available [$grid getCapacity $layer $x $y]
                set used [$grid getUsage $layer $x $y]
                set capacity [expr {$capacity + $available}]
                set usage [expr {$usage + $used}]
                set index [expr {$y * $columns + $x}]
                lset cell_use $index [expr {[lindex $cell_use $index] + $used}]
                lset cell_capacity $index [expr {[lindex $cell_capacity $index] + $available}]
                if {$used > $available} {
                    set overflow [expr {$overflow + $used - $available}]
                    set gx [lindex $xs $x]
                    set gy [lindex $ys $y]
                    if {![inside_any $inner $gx $gy]} {
                        set outside [expr {$outside + $used - $available}]
                    }
                    if {![inside_any $outer $gx $gy]} {
                        set ::overflow_away [expr {$::overflow_away + $used - $available}]
                    }
                    lset cell_overflow $index 1
                    lappend hot [list [expr {$used - $available}] $name \
                        [expr {[lindex $xs $x] / double($::dbu)}] [expr {[lindex $ys $y] / double($::dbu)}] \
                        $used $available]
                }
            }
        }
        puts [format "groute: %-5s use %5.1f%%, overflow %.0f, %.0f of it outside the SRAMs" $name \
            [expr {$capacity > 0 ? 100.0 * $usage / $capacity : 0.0}] $overflow $outside]
        set total [expr {$total + $overflow}]
    }
    foreach spot [lrange [lsort -real -decreasing -index 0 $hot] 0 49] {
        lassign $spot amount name x y used available
        puts [format "groute: overflow %.0f on %s at %.1f %.1f um (%.0f used of %.0f)" $amount $name $x $y $used $available]
    }
    if {$picture ne ""} {
        write_heatmap $picture $columns $rows $cell_use $cell_capacity $cell_overflow
    }
    return $total
}

# Write the grid as a PNG, three pixels a cell, north up: white to yellow to red as
# the use of all layers rises to their capacity, magenta where a layer overflows
proc write_heatmap {path columns rows use capacity overflow} {
    set scale 3
    set lines {}
    for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
        set line "\x00"
        for {set x 0} {$x < $columns} {incr x} {
            set index [expr {$y * $columns + $x}]
            set available [lindex $capacity $index]
            set ratio [expr {$available > 0 ? min(1.0, [lindex $use $index] / $available) : 1.0}]
            if {[lindex $overflow $index]} {
                set pixel [binary format ccc 255 0 255]
            } elseif {$ratio > 0.5} {
                set pixel [binary format ccc 255 [expr {int(255 * (2.0 - 2.0 * $ratio))}] 0]
            } else {
                set pixel [binary format ccc 255 255 [expr {int(255 * (1.0 - 2.0 * $ratio))}]]
            }
            append line [string repeat $pixel $scale]
        }
        for {set copy 0} {$copy < $scale} {incr copy} {
            lappend lines $line
        }
    }
    set header [binary format IIccccc [expr {$columns * $scale}] [expr {$rows * $scale}] 8 2 0 0 0]
    set channel [open $path wb]
    puts -nonewline $channel "\x89PNG\r\n\x1a\n"
    foreach {type data} [list IHDR $header IDAT [zlib compress [join $lines ""]] IEND ""] {
        puts -nonewline $channel [binary format I [string length $data]]
        puts -nonewline $channel $type$data
        puts -nonewline $channel [binary format I [zlib crc32 $type$data]]
    }
    close $channel
    puts "groute: wrote $path"
}

# Route with 100 rounds of rip-up. With the capacity kept back above, 10 rounds left
# 180 tracks of overflow at the read channel's mouths on r3's tree and 30 left none.
# On the clean build's placement with h_clk2's tree (n1, h_pin, n4), 30 rounds left
# 23 to 27 tracks, one or two a cell at the SRAMs' edges and along the row gap, and
# the detailed router refused the guides (DRT-0352). The cells' guides belonged to
# clock express nets that the rounds had pushed out of the row gap into detours of
# up to 450 um along the SRAMs' edges (clock_express_25_net, a two-pin net along the
# gap, went down to y 380 um), and setup read -3.017 ns at ss on those wires. 100
# rounds (run it100) left no overflow before or after the antenna repair, and setup
# read -0.360 ns before the diodes.
#
# Route resistance-aware. Once its rounds reach zero overflow, the router moves nets
# between layers without regard to the clock layers, and the rounds push the express
# wires out of the gap into detours. On m2's tree that left 15,435 um of express wire
# on met1 and met2 and 4.489 ns of insertion delay at ss on the route's wires, and
# resistance-aware 2,974 um and 3.751 ns (run h_clk).
set route_args [list -congestion_iterations [expr {$probe ? 3 : 100}] {*}[expr {$probe ? "" : "-resistance_aware"}]]
if {[info exists ::env(GROUTE_ARGS)]} {
    set route_args $::env(GROUTE_ARGS)
}
puts "groute: global_route $route_args"
set start [clock seconds]
global_route {*}$route_args -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
puts "groute: global route took [expr {[clock seconds] - $start}] s"
set overflow [congestion $reports/congestion.png]

# Stop at any overflow. The detailed router refuses guides that global route marks
# congested (DRT-0352), which it did on n3 and h_pin for 27 and 23 tracks, most of
# them at the SRAMs' edges. A probe reports and goes on.
puts [format "groute: %.0f tracks of overflow, %.0f away from the SRAMs' edges" $overflow $::overflow_away]
if {!$probe && $overflow > 0} {
    error "groute: global route overflows by $overflow tracks, see $reports/congestion.rpt"
}

# Time both corners on the global route's wires
proc report_slack {label} {
    foreach scene {ss ff} {
        set corner [sta::find_scene $scene]
        puts [format "groute: %s at %s, setup WNS %.3f ns TNS %.1f ns, hold WNS %.3f ns TNS %.1f ns" \
            $label $scene \
            [expr {[sta::worst_slack_scene $corner max] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
            [expr {[sta::worst_slack_scene $corner min] * 1e9}] \
            [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
    }
}
estimate_parasitics -global_routing
report_slack "on global-route wires"

# Leave the repairs out of a probe, which only compares placements
if {$probe} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    write_stage 5_1_probe
    exit
}

# Let the incremental routes behind each repair keep some overflow, which the
# check at the end judges. On m2 the one inside repair_antennas stopped with
# GRT-0232.
grt::set_allow_congestion 1

# Leave slew, capacitance and hold to the ECO stage unless GROUTE_REPAIR is 1. On m2
# they took 100 minutes, most of it in single-threaded incremental routes. Repair
# antennas here, so that the detailed router places the diodes' wires once. On m2r
# the detailed route reached no marker, but 957 nets then got 7,215 diodes, and
# the second route stood at 6,684 markers after eight rounds.
if {![info exists ::env(GROUTE_REPAIR)] || !$::env(GROUTE_REPAIR)} {
    set cells [llength [$block getInsts]]
    set start [clock seconds]
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    puts "groute: antenna repair added [expr {[llength [$block getInsts]] - $cells}] diodes in [expr {[clock seconds] - $start}] s"
    check_placement -verbose
    set overflow [congestion $reports/congestion_final.png]
    puts [format "groute: %.0f tracks of overflow after antenna repair, %.0f away from the SRAMs' edges" $overflow $::overflow_away]
    if {$overflow > 0} {
        error "groute: $overflow tracks of overflow after antenna repair, see $reports/congestion_final.png"
    }
    write_stage 5_1_grt
    # On n2 (commit 67b4a57) the estimate after the repair stopped the stage with
    # EST-0005 (no global route), where m3 and h_clk2 reported from it. The database
    # is written first, and a report that can't run says so; the ECO stage and
    # sign-off time the routed design.
    if {[catch {estimate_parasitics -global_routing} message]} {
        puts "groute: NOT REPORTED: timing on global-route wires after antenna repair: $message"
        exit
    }
    report_slack "after antenna repair"
    report_checks -path_delay max -scenes ss -format end -group_path_count 10
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    exit
}

# Repair slew and capacitance on the global route's wires, which detour where the
# placement estimate ran straight. r3 skipped this, and sign-off then read 1,728
# signal pins over 0.75 ns at ss besides the scan enable's. Without a margin, 210
# pins besides diodes stayed over on r3's placement, on long broadcast nets; with a
# fifth of the limit kept back, 33, most of them on a clock net.
set cells [llength [$block getInsts]]
set start [clock seconds]
repair_design -slew_margin 20 -cap_margin 20
report_slack "after repair of slew and capacitance"

# Repair hold at the fast corner with the clock tree stage's margin, since the
# drivers that the repair upsized took up to 50 ps from paths into the lanes'
# pointer copies and the banks' write data
repair_timing -hold -hold_margin 0.05

# Legalize the new cells and route their nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair.rpt
puts "groute: repair added [expr {[llength [$block getInsts]] - $cells}] cells in [expr {[clock seconds] - $start}] s"

# Repair antennas on the global route, with diodes beside the gates and the nets
# routed again, so that the detailed router starts from protected nets. r3 left this
# to the detailed route's rounds, which never ran on its markers, and signed off
# 810 nets over the ratio.
set cells [llength [$block getInsts]]
set start [clock seconds]
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
puts "groute: antenna repair added [expr {[llength [$block getInsts]] - $cells}] diodes in [expr {[clock seconds] - $start}] s"

# Repair slew again on the nets that the diodes' routes lengthened. On r3's placement
# these were the traverse broadcasts to the lanes, back at 1.7 ns after the diodes.
set cells [llength [$block getInsts]]
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_antennas.rpt
puts "groute: second repair added [expr {[llength [$block getInsts]] - $cells}] cells"
check_placement -verbose

set overflow [congestion $reports/congestion_final.png]
puts [format "groute: %.0f tracks of overflow after repair, %.0f away from the SRAMs' edges" $overflow $::overflow_away]
if {$overflow > 0} {
    error "groute: $overflow tracks of overflow after repair, see $reports/congestion_antennas.rpt"
}
estimate_parasitics -global_routing
report_slack "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage 5_1_grt
