# Scan chain stitching

source flow/load.tcl
read_stage 3_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]
set start [clock seconds]

# Sort the scan flops by clock leaf. Spare flops keep their tied inputs until a
# metal change uses them.
set core_flops {}
set register_flops {}
set roots [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock [[$inst findITerm CLK] getNet]
    if {![dict exists $roots $clock]} {
        set root $clock
        set driver [$clock getFirstOutput]
        if {$driver ne "NULL" && [[$driver getInst] findITerm GCLK] ne "NULL"} {
            set root [[[$driver getInst] findITerm CLK] getNet]
        }
        dict set roots $clock $root
    }
    set root [dict get $roots $clock]
    set box [$inst getBBox]
    set point [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$clock getName]]
    switch [$root getName] {
        core_clk { lappend core_flops $point }
        reg_clk { lappend register_flops $point }
        default { error "stitch: [$inst getName] is clocked by [$clock getName], under no known clock" }
    }
}
puts "stitch: [llength $core_flops] core_clk flops, [llength $register_flops] reg_clk flops"

# Find each synchronizer's first stage and the flop that it feeds
set follower [dict create]
foreach point [concat $core_flops $register_flops] {
    set inst [lindex $point 0]
    if {![regexp {^(u_core_reset|u_reg_reset|.*/u_[a-z]+_sync)/stage1\$} [$inst getName]]} {
        continue
    }
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            dict set follower $inst [$iterm getInst]
            puts "stitch: synchronizer [$inst getName] feeds [[$iterm getInst] getName]"
        }
    }
}
if {[dict size $follower] != 4} {
    error "stitch: found [dict size $follower] synchronizer first stages, expected 4"
}

# Snake through columns of points, west to east or back, turning at each column.
# Columns of 15 um gave the shortest chains on the placed design.
set column 15.0
proc snake {points westward} {
    set columns [dict create]
    foreach point $points {
        dict lappend columns [expr {int(floor([lindex $point 1] / $::column))}] $point
    }
    set order {}
    set turn 0
    foreach key [lsort -integer {*}[expr {$westward ? "-decreasing" : ""}] [dict keys $columns]] {
        set sorted [lsort -real -index 2 [dict get $columns $key]]
        if {$turn % 2} {
            set sorted [lreverse $sorted]
        }
        lappend order {*}$sorted
        incr turn
    }
    return $order
}

# Order one chain: east through the upper half of its flops and back west through
# the lower half, so that both ends lie near the west edge. Each clock leaf is
# visited as a run of its own, so that the chain rarely crosses between a lane's
# gated clock and the free core clock, where the hold check depends on their skew.
proc order_chain {points} {
    set points [lsort -real -index 2 $points]
    set middle [expr {[llength $points] / 2}]
    set order {}
    foreach {half westward} [list [lrange $points $middle end] 0 [lrange $points 0 [expr {$middle - 1}]] 1] {
        set leaves [dict create]
        foreach point $half {
            dict lappend leaves [lindex $point 3] $point
        }
        set ranked {}
        dict for {leaf members} $leaves {
            set sum 0.0
            foreach point $members {
                set sum [expr {$sum + [lindex $point 1]}]
            }
            lappend ranked [list [expr {$sum / [llength $members]}] $members]
        }
        foreach entry [lsort -real {*}[expr {$westward ? "-decreasing" : ""}] -index 0 $ranked] {
            lappend order {*}[snake [lindex $entry 1] $westward]
        }
    }
    return [lmap point $order { lindex $point 0 }]
}

# Cut the core flops into seven bands of equal count, south to north, and the
# register-port flops into one chain
set core_flops [lsort -real -index 2 $core_flops]
set chains {}
for {set index 0} {$index < 7} {incr index} {
    set first [expr {$index * [llength $core_flops] / 7}]
    set last [expr {($index + 1) * [llength $core_flops] / 7 - 1}]
    lappend chains [order_chain [lrange $core_flops $first $last]]
}
lappend chains [order_chain $register_flops]

# Put each synchronizer's second stage right behind its first, so that the first
# stage drives no other flop and never ends a chain
dict for {first second} $follower {
    set chains [lmap chain $chains { lsearch -all -inline -exact -not $chain $second }]
    set chains [lmap chain $chains {
        set at [lsearch -exact $chain $first]
        expr {$at < 0 ? $chain : [linsert $chain [expr {$at + 1}] $second]}
    }]
}

# Place a cell beside a port pin; detailed placement makes it legal
set core [$block getCoreArea]
proc beside_pin {inst bterm} {
    set pin [$bterm getBBox]
    $inst setLocation [expr {[$::core xMin] + 2 * $::dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    $inst setPlacementStatus PLACED
}

# Stitch each chain from scan_in through the SCD pins to scan_out. Each port
# gets a buffer beside its pin, as every other switching port has.
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set ties {}
for {set index 0} {$index < 8} {incr index} {
    set input [$block findBTerm "scan_in\[$index\]"]
    set buffer [odb::dbInst_create $block $buffer_master scan_input_$index]
    set net [odb::dbNet_create $block scan_head_$index]
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm X] connect $net
    beside_pin $buffer $input

    foreach inst [lindex $chains $index] {
        set pin [$inst findITerm SCD]
        $pin disconnect
        $pin connect $net
        set net [[$inst findITerm Q] getNet]
    }

    # Take scan_out off its tie cell, keeping the port buffer if there is one
    set output [$block findBTerm "scan_out\[$index\]"]
    set driver [[$output getNet] getFirstOutput]
    set master [[$driver getInst] getMaster]
    if {[string match *__conb_* [$master getName]]} {
        lappend ties [$driver getInst]
        $driver disconnect
        set port_buffer [odb::dbInst_create $block $buffer_master scan_output_$index]
        [$port_buffer findITerm X] connect [$output getNet]
    } elseif {[string match *__buf_* [$master getName]]} {
        set port_buffer [$driver getInst]
        set tie [[[$port_buffer findITerm A] getNet] getFirstOutput]
        if {$tie eq "NULL" || ![string match *__conb_* [[[$tie getInst] getMaster] getName]]} {
            error "stitch: scan_out\[$index\] buffer [$port_buffer getName] is not tied"
        }
        lappend ties [$tie getInst]
        [$port_buffer findITerm A] disconnect
    } else {
        error "stitch: scan_out\[$index\] is driven by [$master getName], neither a tie nor a buffer"
    }
    [$port_buffer findITerm A] connect $net
    beside_pin $port_buffer $output
}

# Place a cell inside the core at a port pin on any edge
proc at_pin {inst bterm} {
    set pin [$bterm getBBox]
    set core $::core
    set margin [expr {2 * $::dbu}]
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin - $width)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Give each constant output's port buffer a tie cell of its own, both at the pin.
# Placement gathered the buffers of a shared tie far from their pins (rast_rsp_data[0]
# 2 mm away), and repair skips a constant net, so sign-off read 1.5 ns of slew there.
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set constant_outputs 0
foreach bterm [$block getBTerms] {
    set driver [[$bterm getNet] getFirstOutput]
    if {[$bterm getIoType] ne "OUTPUT" || $driver eq "NULL"} {
        continue
    }
    set port_buffer [$driver getInst]
    if {![string match *__buf_* [[$port_buffer getMaster] getName]]} {
        continue
    }
    set tie_pin [[[$port_buffer findITerm A] getNet] getFirstOutput]
    if {$tie_pin eq "NULL" || ![string match *__conb_* [[[$tie_pin getInst] getMaster] getName]]} {
        continue
    }
    lappend ties [$tie_pin getInst]
    set tie [odb::dbInst_create $block $tie_master constant_tie_$constant_outputs]
    set net [odb::dbNet_create $block constant_$constant_outputs]
    [$tie findITerm [[$tie_pin getMTerm] getName]] connect $net
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $net
    at_pin $port_buffer $bterm
    at_pin $tie $bterm
    incr constant_outputs
}
puts "stitch: $constant_outputs constant outputs get their own tie at the pin"

# Remove the tie cells that now drive nothing
foreach tie [lsort -unique $ties] {
    set net [[$tie findITerm LO] getNet]
    if {$net eq "NULL"} {
        set net [[$tie findITerm HI] getNet]
    }
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        puts "stitch: removed tie cell [$tie getName]"
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}
puts "stitch: chains stitched in [expr {[clock seconds] - $start}] s"

# Take down the scan enable's buffer tree below its port buffer. Placement built it
# before the cells had locations, so each leaf buffer drove flops up to 1.5 mm apart,
# and sign-off read 2.1 ns of slew on their SCE pins (r3).
set start [clock seconds]
set scan_enable_port [$block findBTerm scan_en]
set port_loads [[$scan_enable_port getNet] getITerms]
# The pin's one load is its port buffer, or a repeater that repair put between the
# pin and that buffer, as with the row gap at 350 um (probe g1); the tree below it
# is taken down either way.
if {[llength $port_loads] != 1
        || ![regexp {__(buf|clkbuf)_[0-9]+$} [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    error "stitch: scan_en has no single port buffer"
}
set scan_enable [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
set removed 0
set pending [list $scan_enable]
set scan_enable_loads {}
set emptied {}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            incr removed
        } else {
            lappend scan_enable_loads $iterm
            if {$net ne $scan_enable} {
                $iterm disconnect
                $iterm connect $scan_enable
            }
        }
    }
    if {$net ne $scan_enable} {
        lappend emptied $net
    }
}
foreach net $emptied {
    odb::dbNet_destroy $net
}
puts "stitch: removed $removed buffers of scan_en, [llength $scan_enable_loads] loads"

# Split a list of {object x y} in halves across its longer side until each part
# holds at most limit members within a box of at most span in width plus height
proc split_by_location {points limit span} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] == 1 || ([llength $points] <= $limit && $width + $height <= $span)} {
        return [list $points]
    }
    set points [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set middle [expr {[llength $points] / 2}]
    return [concat [split_by_location [lrange $points 0 [expr {$middle - 1}]] $limit $span] \
        [split_by_location [lrange $points $middle end] $limit $span]]
}

proc pin_point {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Build the tree again from the loads' locations, each buffer at the centre of what
# it drives: a buf_8 for at most 16 loads within 120 um (width plus height), a buf_12
# for at most 12 of those within 400 um, and a buf_16 for at most 8 of those. The
# repair below buffers the wires from the port buffer. A buf_4 with 11 loads spread
# over 250 um gave 0.74 ns at ss on placement wires, too close to the limit.
set level_points [lmap iterm $scan_enable_loads { pin_point $iterm }]
set added 0
foreach {master limit span} {buf_8 16 120 buf_12 12 400 buf_16 8 100000} {
    set next_points {}
    foreach group [split_by_location $level_points $limit [expr {$span * $dbu}]] {
        incr added
        set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] scan_enable_buffer_$added]
        set net [odb::dbNet_create $block scan_enable_$added]
        [$buffer findITerm X] connect $net
        set x 0
        set y 0
        foreach point $group {
            lassign $point iterm px py
            $iterm disconnect
            $iterm connect $net
            incr x $px
            incr y $py
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $scan_enable
        lappend next_points [pin_point [$buffer findITerm A]]
    }
    puts "stitch: scan_en level of [llength $next_points] ${master}s"
    set level_points $next_points
}
puts "stitch: scan_en tree of $added buffers built in [expr {[clock seconds] - $start}] s"

# Buffer each SRAM read output just outside the macro beside its pin. The capture
# flops sit up to 170 um into the read channel, and the routed wire loaded dout1
# with up to 42 fF against the macro's 27.56 fF (r3).
set read_master [$db findMaster sky130_fd_sc_hd__buf_2]
set read_width [$read_master getWidth]
set read_height [$read_master getHeight]
set read_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![string match dout1* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
            continue
        }
        set buffer [odb::dbInst_create $block $read_master read_buffer_$read_buffers]
        set pin_net [odb::dbNet_create $block read_pin_$read_buffers]
        $iterm disconnect
        $iterm connect $pin_net
        [$buffer findITerm A] connect $pin_net
        [$buffer findITerm X] connect $net
        set pin [$iterm getBBox]
        set x [expr {min(max([$pin xMin], [$macro xMin]), [$macro xMax] - $read_width)}]
        set y [expr {min(max([$pin yMin], [$macro yMin]), [$macro yMax] - $read_height)}]
        if {[$pin xMin] <= [$macro xMin]} {
            set x [expr {[$macro xMin] - $read_width}]
        } elseif {[$pin xMax] >= [$macro xMax]} {
            set x [$macro xMax]
        } elseif {[$pin yMin] <= [$macro yMin]} {
            set y [expr {[$macro yMin] - $read_height}]
        } else {
            set y [$macro yMax]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr read_buffers
    }
}
puts "stitch: $read_buffers SRAM read outputs buffered at their pins"

# Repair the slew and capacitance of the port wires and of the long hops, with the
# scan enable free of case analysis so that its upper wires are repaired too
set start [clock seconds]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
puts "stitch: repair took [expr {[clock seconds] - $start}] s"

# Legalize the port buffers and the repair buffers. Keep a site free on both sides
# of every tie cell and left of every and2_0, since either beside some cells breaks
# the poly rule npc.2.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
detailed_placement
check_placement -verbose
puts "stitch: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

# Report setup with the chains in place
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# Follow a scan net through buffers to the next SCD pin or the scan_out port.
# Returns the instance (or "port") and the wire from the driving pin, in um.
proc pin_xy {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc next_in_chain {net from} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            set box [$bterm getBBox]
            lappend found [list port [expr {abs([$box xMin] - [lindex $from 0]) + abs([$box yMin] - [lindex $from 1])}]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        lassign [pin_xy $iterm] x y
        set hop [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list $inst $hop]
        } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} {
            set out_net [[$inst findITerm X] getNet]
            foreach item [next_in_chain $out_net [pin_xy [$inst findITerm X]]] {
                lappend found [list [lindex $item 0] [expr {[lindex $item 1] + $hop}]]
            }
        }
    }
    return $found
}

# Trace every chain in the database and check it
set stitched [dict create]
foreach point [concat $core_flops $register_flops] {
    dict set stitched [lindex $point 0] 0
}
set failures 0
set total_wire 0.0
for {set index 0} {$index < 8} {incr index} {
    set input [$block findBTerm "scan_in\[$index\]"]
    set box [$input getBBox]
    set next [next_in_chain [$input getNet] [list [$box xMin] [$box yMin]]]
    set flops 0
    set wire 0.0
    set changes 0
    set leaf ""
    set last ""
    set clocks {}
    while {[llength $next] == 1 && [lindex $next 0 0] ne "port"} {
        lassign [lindex $next 0] inst hop
        set wire [expr {$wire + $hop}]
        if {![dict exists $stitched $inst] || [dict get $stitched $inst]} {
            error "stitch: chain $index reaches [$inst getName] twice or outside the scan flops"
        }
        dict set stitched $inst 1
        incr flops
        set clock [[$inst findITerm CLK] getNet]
        if {$leaf ne "" && [$clock getName] ne $leaf} {
            incr changes
        }
        set leaf [$clock getName]
        lappend clocks [expr {[lsearch -exact -index 0 $register_flops $inst] >= 0 ? "reg_clk" : "core_clk"}]
        set last $inst
        set next [next_in_chain [[$inst findITerm Q] getNet] [pin_xy [$inst findITerm Q]]]
    }
    if {[llength $next] != 1} {
        puts "stitch: FAIL chain $index forks or stops after [llength $clocks] flops"
        incr failures
        continue
    }
    set wire [expr {($wire + [lindex $next 0 1]) / $dbu / 1000.0}]
    set total_wire [expr {$total_wire + $wire}]
    puts [format "stitch: chain %d: %5d flops on %s, %6.1f mm, %3d clock-leaf changes, ends on %s" \
        $index $flops [lsort -unique $clocks] $wire $changes [$last getName]]
    if {$flops == 0} {
        puts "stitch: FAIL chain $index is empty"
        incr failures
    }
    if {[llength [lsort -unique $clocks]] != 1 || ($index == 7) != ([lindex $clocks 0] eq "reg_clk")} {
        puts "stitch: FAIL chain $index has the wrong clock"
        incr failures
    }
    if {[dict exists $follower $last]} {
        puts "stitch: FAIL chain $index ends on a synchronizer's first stage"
        incr failures
    }
}
set left [dict keys [dict filter $stitched value 0]]
if {[llength $left]} {
    puts "stitch: FAIL [llength $left] scan flops are not stitched, among them [lmap inst [lrange $left 0 4] { $inst getName }]"
    incr failures
}
if {$failures} {
    error "stitch: $failures checks failed"
}
puts [format "stitch: %d flops in 8 chains, %.1f mm of chain wire" [dict size $stitched] $total_wire]

write_stage 3_3_stitch
