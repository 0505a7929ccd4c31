# Fill and final views

source flow/load.tcl
read_stage 5_5_timing

set block [ord::get_db_block]
set db [ord::get_db]

# Abutments that break npc
source flow/npc_abutments.tcl

proc npc_breaks {left right} {
    if {![dict exists $::npc_right_profile $left] || ![dict exists $::npc_left_profile $right]} {
        return 0
    }
    set profile [dict get $::npc_right_profile $left]
    if {![dict exists $::npc_breaking_pairs $profile]} {
        return 0
    }
    return [expr {[dict get $::npc_left_profile $right] in [dict get $::npc_breaking_pairs $profile]}]
}

# Return each pair of abutting cells that the table marks, left cell first
proc npc_abutments {} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$inst getOrient] ni {R0 MX}} {
            error "finish: [$inst getName] is placed [$inst getOrient], which the npc table does not cover"
        }
        set name [$master getName]
        if {[dict exists $::npc_right_profile $name] || [dict exists $::npc_left_profile $name]} {
            set box [$inst getBBox]
            dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst $name]
        }
    }
    set pairs {}
    dict for {y cells} $rows {
        set previous {}
        foreach cell [lsort -integer -index 0 $cells] {
            lassign $cell x0 x1 inst name
            if {[llength $previous] && [lindex $previous 1] == $x0 && [npc_breaks [lindex $previous 3] $name]} {
                lappend pairs [list [lindex $previous 2] $inst]
            }
            set previous $cell
        }
    }
    return $pairs
}

proc is_filler {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match {*__decap_*} $name] || [string match {*__fill_*} $name]}]
}

# Refuse a table that misses a pair of the npc.2 markers in run m3n
foreach {left right} {decap_12 and2_0 a21boi_0 and2_0} {
    if {![npc_breaks sky130_fd_sc_hd__$left sky130_fd_sc_hd__$right]} {
        error "finish: the npc table does not mark $left beside $right"
    }
}

# Put a fill_1 into the free site on each side of every tie cell before the decaps
# go in. The decaps draw npc like the cells whose contact with conb_1 breaks npc.2.
set rows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
proc site_free {row_y x0 x1} {
    set inside 0
    foreach span [dict get $::row_spans $row_y] {
        if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    foreach span [dict get $::rows $row_y] {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
            return 0
        }
    }
    return 1
}
set fill_master [$db findMaster sky130_fd_sc_hd__fill_1]
set fill_width [$fill_master getWidth]
set guards 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        continue
    }
    set box [$inst getBBox]
    foreach x [list [expr {[$box xMin] - $fill_width}] [$box xMax]] {
        if {![site_free [$box yMin] $x [expr {$x + $fill_width}]]} {
            continue
        }
        set guard [odb::dbInst_create $block $fill_master "tie_guard_$guards"]
        $guard setOrient [$inst getOrient]
        $guard setLocation $x [$box yMin]
        $guard setPlacementStatus PLACED
        dict lappend rows [$box yMin] [list $x [expr {$x + $fill_width}]]
        incr guards
    }
}
puts "finish: $guards fill cells beside tie cells"

# Count the marked pairs of placed cells
puts "finish: [llength [npc_abutments]] abutting pairs break npc before filler placement"

# Fill every free site, decaps first
set fillers {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set start [clock seconds]
filler_placement $fillers
puts "finish: filler placement took [expr {[clock seconds] - $start}] s"

# Rebuild each filler of a marked pair from fillers that the table does not list,
# widest first. decap_12 then becomes decap_8 and decap_4, whose edges break nothing.
set safe_fillers {}
foreach name $fillers {
    if {![dict exists $npc_right_profile $name] && ![dict exists $npc_left_profile $name]} {
        lappend safe_fillers [$db findMaster $name]
    }
}
set marked [dict create]
foreach pair [npc_abutments] {
    foreach inst $pair {
        if {[is_filler $inst]} {
            dict set marked [$inst getName] $inst
        }
    }
}
set rebuilt 0
dict for {name inst} $marked {
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set end [$box xMax]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    while {$x < $end} {
        foreach master $safe_fillers {
            if {$x + [$master getWidth] <= $end} {
                break
            }
        }
        set filler [odb::dbInst_create $block $master "npc_fill_$rebuilt"]
        $filler setOrient $orient
        $filler setLocation $x $y
        $filler setPlacementStatus PLACED
        set x [expr {$x + [$master getWidth]}]
        incr rebuilt
    }
}
puts "finish: [dict size $marked] fillers in marked pairs rebuilt from $rebuilt cells"
check_placement -verbose

# Report the marked pairs that remain. A pair of logic cells needs placement padding
# in the earlier stages and is only listed here.
set microns [expr {double([$block getDefUnits])}]
set logic_pairs 0
set filler_pairs 0
foreach pair [npc_abutments] {
    lassign $pair left right
    if {[is_filler $left] || [is_filler $right]} {
        incr filler_pairs
        continue
    }
    incr logic_pairs
    set box [$right getBBox]
    puts [format "finish: npc pair %s (%s) beside %s (%s) at x %.2f um, y %.2f um" \
        [$left getName] [[$left getMaster] getName] [$right getName] [[$right getMaster] getName] \
        [expr {[$box xMin] / $microns}] [expr {[$box yMin] / $microns}]]
}
puts "finish: $logic_pairs pairs of logic cells break npc, $filler_pairs pairs with a filler"
if {$filler_pairs} {
    error "finish: $filler_pairs marked pairs with a filler remain"
}

# Count the cells by kind
set counts [dict create logic 0 decap 0 fill 0 tap 0 sram 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts sram
    } elseif {[string match *__decap_* $name]} {
        dict incr counts decap
    } elseif {[string match *__fill_* $name]} {
        dict incr counts fill
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts tap
    } else {
        dict incr counts logic
    }
}
dict for {kind count} $counts {
    puts [format "finish: %-6s %7d" $kind $count]
}

# Join the new cells' supplies and check every supply pin
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VPWR" : "VGND"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "finish: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
if {$unconnected} {
    error "finish: $unconnected supply pins are not on their supply net"
}
puts "finish: every supply pin is on VPWR or VGND"

# Rename each net that has the name of an instance, since a Verilog netlist can't
# hold both (the clock tree's buffers share their output nets' names)
puts "finish: [rename_nets_apart] nets renamed apart from instances"

# Write the database and the DEF before any extraction, which drops the router's patches
write_stage 6_final
write_def $flow_dir/6_final.def
puts "flow: wrote 6_final.def"

# Write the netlist without the cells that have no signal pins (fill, decap, taps)
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $flow_dir/6_final.v
puts "flow: wrote 6_final.v"
