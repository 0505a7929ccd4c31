# Spare cell groups

source flow/load.tcl
read_stage 3_1_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

# Field geometry from the SRAMs, in um
set columns {}
set rows {}
set keepouts {}
set halo 10.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    if {[regexp {^g_bank\\\[([0-9]+)\\\]\.} [$inst getName] -> bank]} {
        dict set columns [expr {$bank % 4}] [list $x0 $x1]
        dict set rows [expr {$bank / 4}] [list $y0 $y1]
    } elseif {[string match u_pointer_sram/* [$inst getName]]} {
        set pointer_x0 $x0
    }
}
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
lassign [dict get $rows 0] top_y top_top
lassign [dict get $rows 1] bottom_y bottom_top
set field_west [lindex [dict get $columns 0] 0]
set field_east [lindex [dict get $columns 3] 1]

# Spots along a line from one end to the other, at most the given pitch apart
proc spots_along {x0 y0 x1 y1 pitch} {
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $pitch)))}]
    set spots {}
    for {set index 0} {$index < $count} {incr index} {
        set fraction [expr {($index + 0.5) / $count}]
        lappend spots [list [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
    return $spots
}

proc inside_keepout {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# Move a point that lies over an SRAM to the nearest edge of its keepout, where the
# legalizer will put a cell that repair left there
proc outside_keepout {x y} {
    foreach box $::keepouts {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set edges [list [list [expr {$x - $x0}] [expr {$x0 - 5}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 5}] $y] \
                [list [expr {$y - $y0}] $x [expr {$y0 - 5}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 5}]]]
            return [lrange [lindex [lsort -real -index 0 $edges] 0] 1 2]
        }
    }
    return [list $x $y]
}

# Channels under 100 um: the centre line, every 280 um at most
set spots {}
set west_middle [expr {($core_x0 + $field_west) / 2}]
lappend spots {*}[spots_along $west_middle $bottom_y $west_middle $bottom_top 280]
lappend spots {*}[spots_along $west_middle $top_y $west_middle $top_top 280]
set south_middle [expr {($core_y0 + $bottom_y) / 2}]
lappend spots {*}[spots_along $core_x0 $south_middle $field_east $south_middle 280]

# Read channel between columns 1 and 2, through the gap: the centre line, every
# 280 um at most
set read_middle [expr {([lindex [dict get $columns 1] 1] + [lindex [dict get $columns 2] 0]) / 2}]
lappend spots {*}[spots_along $read_middle $bottom_y $read_middle $top_top 280]

# Outer channel between column 3 and the pointer SRAM, where the tree puts the SRAM
# clock buffers: the centre line, every 280 um at most
set outer_middle [expr {([lindex [dict get $columns 3] 1] + $pointer_x0) / 2}]
lappend spots {*}[spots_along $outer_middle $bottom_y $outer_middle $top_top 280]

# Lane streets: two columns each, every 166 um at most
foreach {west east} {0 1 2 3} {
    set street_x0 [lindex [dict get $columns $west] 1]
    set street_x1 [lindex [dict get $columns $east] 0]
    foreach share {0.25 0.75} {
        set x [expr {$street_x0 + $share * ($street_x1 - $street_x0)}]
        lappend spots {*}[spots_along $x $bottom_y $x $top_top 166]
    }
}

# Gap between the rows: two lines, every 166 um at most, since the gap is 250 um tall
set gap_middle [expr {($bottom_top + $top_y) / 2}]
foreach offset {-60 60} {
    set y [expr {$gap_middle + $offset}]
    lappend spots {*}[spots_along $core_x0 $y $field_east $y 166]
}

# Beside the stall hub's final OR, whose spare input a metal-only change uses, and
# beside the spare register. The hub's own name also covers the repair buffers on
# its output, which run across the field, so only the OR is taken.
proc centre_of {pattern} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
            incr count
        }
    }
    if {$count == 0} {
        error "spares: no cells match $pattern"
    }
    return [list [expr {$x / $count}] [expr {$y / $count + 6.0}]]
}
lappend spots [centre_of u_stall_hub/u_stall_or]
lappend spots [centre_of {u_regs/spare\\\[*}]
puts [format "spares: groups beside the stall hub at %.0f %.0f um and the spare register at %.0f %.0f um" \
    {*}[lindex $spots end-1] {*}[lindex $spots end]]

# Beside the clock pins of every SRAM, where the tree puts a buffer for each
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match clk* [[$iterm getMTerm] getName]]} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
        lappend spots [outside_keepout $x $y]
    }
}

# Elsewhere a 212 um grid, where no group stands within 106 um yet
proc near_spot {x y distance} {
    foreach spot $::spots {
        if {hypot([lindex $spot 0] - $x, [lindex $spot 1] - $y) < $distance} {
            return 1
        }
    }
    return 0
}
for {set y [expr {$core_y0 + 106}]} {$y < $core_y1} {set y [expr {$y + 212}]} {
    for {set x [expr {$core_x0 + 106}]} {$x < $core_x1} {set x [expr {$x + 212}]} {
        if {![inside_keepout $x $y] && ![near_spot $x $y 106]} {
            lappend spots [list $x $y]
        }
    }
}

# Add a group wherever a cell is still more than 120 um from one, as a last resort
# for the corners that the regions leave out
set added 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lassign [outside_keepout $x $y] x y
    if {![near_spot $x $y 120]} {
        lappend spots [list $x $y]
        incr added
    }
}
puts "spares: [llength $spots] groups, $added of them for uncovered cells"

# Each group: 2 scan flops, 2 NAND2, 2 NOR2, 2 MUX2 and 2 inverters, every input on
# the group's own tie cell. The gates and the tie are dont_touch so that repair leaves
# them alone; the flops stay free, since a dont_touch flop stops the tree builder.
set group_cells {
    flop sky130_fd_sc_hd__sdfxtp_1 {CLK D SCD SCE}
    nand sky130_fd_sc_hd__nand2_1 {A B}
    nor sky130_fd_sc_hd__nor2_1 {A B}
    mux sky130_fd_sc_hd__mux2_1 {A0 A1 S}
    inv sky130_fd_sc_hd__inv_1 {A}
}
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set area 0.0
set index 0
set kept {}
set kept_nets {}
foreach spot $spots {
    lassign $spot x y
    set x [um $x]
    set y [um $y]
    set prefix spare_$index
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm LO] connect $tie_net
    lappend kept $tie
    set placed [list $tie]
    foreach {kind master_name inputs} $group_cells {
        set master [$db findMaster $master_name]
        foreach copy {0 1} {
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]
            foreach pin $inputs {
                [$inst findITerm $pin] connect $tie_net
            }
            if {$kind ne "flop"} {
                lappend kept $inst
            }
            lappend placed $inst
        }
    }
    lappend kept_nets $tie_net
    foreach inst $placed {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    incr index
}

# Join the supplies before dont_touch, which refuses any new connection
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
foreach net $kept_nets {
    $net setDoNotTouch 1
}
puts [format "spares: %d groups, %.0f um2" $index $area]

write_stage 3_2_spares
