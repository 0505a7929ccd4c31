# Global placement

source flow/load.tcl
read_stage 2_3_pdn

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the bank columns and rows of the field
set columns {}
set rows {}
foreach inst [$block getInsts] {
    if {[regexp {^g_bank\\\[([0-9]+)\\\]\.} [$inst getName] -> bank]} {
        set box [$inst getBBox]
        dict set columns [expr {$bank % 4}] [list [$box xMin] [$box xMax]]
        dict set rows [expr {$bank / 4}] [list [$box yMin] [$box yMax]]
    }
}
set gap_middle [expr {([lindex [dict get $rows 1] 1] + [lindex [dict get $rows 0] 0]) / 2}]
proc street_middle {west east} {
    expr {([lindex [dict get $::columns $west] 1] + [lindex [dict get $::columns $east] 0]) / 2}
}
set streets [list [street_middle 0 1] [street_middle 2 3]]

# Case analysis holds scan_en and scan_mode constant in both modes. Lift it for this
# stage, since buffer_ports and repair skip a constant net, and scan_en has 9,800 loads.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Keep out the probe cells, which carry shapes on every layer and rails of their own,
# and the low-power cells, which need supplies this block does not have
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_*}]

# Buffer every port that switches
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

# Buffer the nets of high fanout (scan enable, resets) before placement. Repair after
# placement rebuilds a net's Steiner tree whenever a load changes: left whole, the
# scan enable's 9,800 loads took repair from 2 to 18 minutes. The stall hub's output
# is left to the repair after placement, since a buffer tree built without locations
# sent the west lanes' clock-gate enables through a buffer 800 um north (p7).
set stall_net [get_nets -of_objects [get_pins u_stall_hub/u_stall_or/X]]
set_dont_touch $stall_net
set start [clock seconds]
repair_design -pre_placement
unset_dont_touch $stall_net
puts "place: repair before placement took [expr {[clock seconds] - $start}] s"

# Place at 50% local density. Cells fill only about 17% of the free rows, so a
# target near that would spread every unit over the die and stretch its wires. The
# timing-driven mode is left off: at this size it took 20 minutes against 2.
set density 0.5
if {[info exists ::env(PLACE_DENSITY)]} {
    set density $::env(PLACE_DENSITY)
}
set start [clock seconds]
global_placement -density $density -skip_io
puts "place: global placement took [expr {[clock seconds] - $start}] s"

# Spread a group of cells evenly over a fence, keeping their order in x and in y
proc fit_into_fence {insts x0 y0 x1 y1} {
    set count [llength $insts]
    set margin [expr {2 * $::dbu}]
    foreach axis {0 1} low [list $x0 $y0] high [list $x1 $y1] {
        set order [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [$inst getLocation] $axis] }]]
        set span [expr {$high - $low - 2 * $margin}]
        set rank 0
        foreach entry $order {
            set inst [lindex $entry 0]
            set location [$inst getLocation]
            lset location $axis [expr {round($low + $margin + ($rank + 0.5) / $count * $span)}]
            $inst setLocation {*}$location
            incr rank
        }
    }
}

# Optionally fence each lane and its free map into its half of a street, on its
# bank's side, as the plan draws them (LANE_FENCES=1, run p10). Off by default: the
# lanes share the broadcast of the window edges and pointers from traverse, so that
# in the streets their wires cross the bank rows, and global route's wirelength
# rose from 6.03 to 8.19 m and its overflow outside the SRAMs from 5,069 to 33,115
# tracks against the free placement (p8).
# The placer diverges with fences (GPL-0307), since it counts some 93,000 dummy
# sites into each fence's fixed area, and the legalizer crashes on them when it pads
# the tie cells. So each lane is placed free and then spread evenly over its fence,
# and no fence is kept in the database.
if {[info exists ::env(LANE_FENCES)] && $::env(LANE_FENCES)} {
    set core [$block getCoreArea]
    set gap_clearance [expr {10 * $dbu}]
    for {set lane 0} {$lane < 8} {incr lane} {
        set column [expr {$lane % 4}]
        set west [lindex [dict get $columns [expr {$column & 2}]] 1]
        set east [lindex [dict get $columns [expr {$column | 1}]] 0]
        set middle [expr {($west + $east) / 2}]
        if {$column % 2} {
            set x0 $middle
            set x1 $east
        } else {
            set x0 $west
            set x1 $middle
        }
        if {$lane < 4} {
            set y0 [expr {$gap_middle + $gap_clearance}]
            set y1 [lindex [dict get $rows 0] 1]
        } else {
            set y0 [$core yMin]
            set y1 [expr {$gap_middle - $gap_clearance}]
        }
        set prefix "g_lane\\\[$lane\\\]."
        set lane_cells {}
        set map_cells {}
        set lane_area 0.0
        set map_area 0.0
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string equal -length [string length $prefix] $prefix $name]} {
                continue
            }
            set master [$inst getMaster]
            set area [expr {double([$master getWidth]) * [$master getHeight]}]
            if {[string match *.u_freemap/* $name]} {
                lappend map_cells $inst
                set map_area [expr {$map_area + $area}]
            } else {
                lappend lane_cells $inst
                set lane_area [expr {$lane_area + $area}]
            }
        }

        # Keep the free map whole at the gap end of the fence, since its allocation
        # search spans the map's 63 flags and misses the clock when stretched (-2.263 ns
        # when spread with its lane over the whole fence)
        set map_height [expr {round(($y1 - $y0) * $map_area / ($map_area + $lane_area))}]
        if {$lane < 4} {
            fit_into_fence $map_cells $x0 $y0 $x1 [expr {$y0 + $map_height}]
            fit_into_fence $lane_cells $x0 [expr {$y0 + $map_height}] $x1 $y1
        } else {
            fit_into_fence $map_cells $x0 [expr {$y1 - $map_height}] $x1 $y1
            fit_into_fence $lane_cells $x0 $y0 $x1 [expr {$y1 - $map_height}]
        }
        puts [format "place: lane %d, %d cells moved into %.1f %.1f %.1f %.1f, its free map's %d into %.0f um at the gap end" \
            $lane [llength $lane_cells] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [llength $map_cells] [expr {$map_height / double($dbu)}]]
    }
}

# Move a group of cells to a spot given in database units; detailed placement
# later finds them legal sites around it
proc move_to {name insts x y} {
    foreach inst $insts {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    puts [format "place: %d cells of %s moved to %.1f %.1f" [llength $insts] $name \
        [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Add to a group of cells the logic that feeds only them or a macro, up to a depth,
# so that a register and the gates in front of it move together
proc with_cone {insts depth} {
    set members [dict create]
    foreach inst $insts {
        dict set members [$inst getName] $inst
    }
    for {set level 0} {$level < $depth} {incr level} {
        set added 0
        foreach inst [dict values $members] {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach source [[$iterm getNet] getITerms] {
                    if {![$source isOutputSignal]} {
                        continue
                    }
                    set driver [$source getInst]
                    set master [$driver getMaster]
                    if {[dict exists $members [$driver getName]] || [$master isSequential]
                        || [$master getType] ne "CORE" || [$driver isFixed]} {
                        continue
                    }
                    set owned 1
                    foreach sink [[$iterm getNet] getITerms] {
                        set load [$sink getInst]
                        if {[$sink isInputSignal] && [[$load getMaster] getType] ne "BLOCK"
                            && ![dict exists $members [$load getName]]} {
                            set owned 0
                            break
                        }
                    }
                    if {$owned} {
                        dict set members [$driver getName] $driver
                        incr added
                    }
                }
            }
        }
        if {$added == 0} {
            break
        }
    }
    return [dict values $members]
}

# Place the stall hub, its release port register included, in the gap above the
# east column, so that the flow buffers the wire from the rast_release pin to it
set hub_cells {}
foreach inst [$block getInsts] {
    if {[string match u_stall_hub/* [$inst getName]]} {
        lappend hub_cells $inst
    }
}
if {[llength $hub_cells] == 0} {
    error "place: no stall hub cells"
}
set east_column [dict get $columns 3]
move_to stall_hub $hub_cells [expr {([lindex $east_column 0] + [lindex $east_column 1]) / 2}] $gap_middle

# Place each lane's clock gate at the gap end of its street, on its bank's side
for {set lane 0} {$lane < 8} {incr lane} {
    set gate [$block findInst "g_lane\\\[$lane\\\].u_lane/u_clock_gate/u_gate"]
    if {$gate eq "NULL"} {
        error "place: no clock gate in lane $lane"
    }
    set column [expr {$lane % 4}]
    set x [expr {[lindex $streets [expr {$column / 2}]] + ($column % 2 ? 30 : -30) * $dbu}]
    set y [expr {$gap_middle + ($lane < 4 ? 35 : -35) * $dbu}]
    move_to lane_gate_$lane [list $gate] $x $y
}

# Place each bank's read address register and read data capture flops in its read
# channel, beside the middle of its read data pins, so that the half-cycle reads
# and the addresses that reach around the port-0 corner stay short
for {set bank 0} {$bank < 8} {incr bank} {
    set sram [$block findInst "g_bank\\\[$bank\\\].u_sram/u_macro"]
    set box [$sram getBBox]
    set pins_x 0
    set pins_y 0
    set pins 0
    foreach iterm [$sram getITerms] {
        if {[string match {dout1*} [[$iterm getMTerm] getName]]} {
            set pin [$iterm getBBox]
            incr pins_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            incr pins_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            incr pins
        }
    }
    set pins_x [expr {$pins_x / $pins}]
    set x [expr {$pins_x < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 25 * $dbu : [$box xMax] + 25 * $dbu}]
    set read_cells {}
    foreach inst [$block getInsts] {
        if {[regexp {^u_reader/(capture_q|addr_q|read_q)\\\[([0-9]+)\\\]} [$inst getName] -> register bit]} {
            set width [dict get {capture_q 32 addr_q 9 read_q 1} $register]
            if {$bit / $width == $bank} {
                lappend read_cells $inst
            }
        }
    }
    if {[llength $read_cells] != 42} {
        error "place: found [llength $read_cells] read registers of bank $bank, expected 42"
    }
    set read_cells [with_cone $read_cells 3]
    move_to read_channel_$bank $read_cells $x [expr {$pins_y / $pins}]
}

# Place the request handshake beside the rasterizer pins. The ready and streaming
# flops, their own input logic and the gate that takes a request stay together, so
# that a request reaches the ready flop without crossing the field twice.
set request_cells {}
foreach name {u_reader/rast_req_ready u_reader/streaming} {
    set flop [$block findInst "$name\$_DFF_PN0_"]
    if {$flop eq "NULL"} {
        error "place: no flop $name"
    }
    lappend request_cells $flop
}
foreach port {rast_req_valid rast_release} {
    foreach load [[[$block findBTerm $port] getNet] getITerms] {
        set buffer [$load getInst]
        foreach out [$buffer getITerms] {
            if {[$out isOutputSignal]} {
                foreach sink [[$out getNet] getITerms] {
                    if {[$sink isInputSignal] && [string match u_reader/* [[$sink getInst] getName]]} {
                        lappend request_cells [$sink getInst]
                    }
                }
            }
        }
    }
}
set request_cells [with_cone [lsort -unique $request_cells] 4]
set request_pin [[$block findBTerm rast_req_valid] getBBox]
move_to request_port $request_cells [expr {[$request_pin xMin] - 60 * $dbu}] [$request_pin yMin]


# Repair slew, capacitance and fanout, and buffer the long wires
set start [clock seconds]
estimate_parasitics -placement
repair_design
puts "place: repair took [expr {[clock seconds] - $start}] s"
report_design_area

write_stage 3_1_place
