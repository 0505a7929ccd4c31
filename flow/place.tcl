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
        dict set columns_of_bank $bank [expr {$bank % 4}]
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

# STREET_DENSITY=N puts a partial blockage of N% over the street between columns 2
# and 3 in the top row, where n6's ECO route left all of its 94 markers among u_regs,
# the traverse and lane 2. The placer scales the free part of a blockage by its
# target density, so 70 there gives 35% against 50% elsewhere. Off by default: the
# global-route probe read the hot spot clear at 70 and 50 (runs p19a and p19b), but
# the cells went west into the read channel between columns 1 and 2, and overflow
# rose from 10,490 tracks to 13,978 and 15,316.
if {[info exists ::env(STREET_DENSITY)] && $::env(STREET_DENSITY) ne ""} {
    set halo [expr {10 * $dbu}]
    set x0 [expr {[lindex [dict get $columns 2] 1] + $halo}]
    set x1 [expr {[lindex [dict get $columns 3] 0] - $halo}]
    lassign [dict get $rows 0] y0 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $::env(STREET_DENSITY)
    puts [format "place: partial blockage of %s%% over %.1f %.1f to %.1f %.1f" $::env(STREET_DENSITY) \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# PLACE_ROUTABILITY=1 places routability-driven: the placer inflates cells where
# its congestion estimate overflows. Off by default: on n6's netlist it placed every
# cell as the plain mode does (run p19c, the same 10,490 tracks in the probe).
set place_args [list -density $density -skip_io]
if {[info exists ::env(PLACE_ROUTABILITY)] && $::env(PLACE_ROUTABILITY)} {
    lappend place_args -routability_driven
}
set start [clock seconds]
global_placement {*}$place_args
puts "place: global placement took [expr {[clock seconds] - $start}] s"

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

# Move a group of cells into a box at a given density, east edge and middle given in
# database units, keeping their order from global placement: each cell's place in
# the group's bounding box maps to the same place in the new box. Moved to one spot,
# the reader's 873 port cells filled their rows and overflowed global route by 11,226
# tracks around it (run p17b).
proc move_into_box {name insts east middle density {anchor east}} {
    set area 0.0
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        lassign [$inst getLocation] x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    set side [expr {int(sqrt($area / $density))}]
    if {$anchor eq "west"} {
        set west $east
        set east [expr {$west + $side}]
    } else {
        set west [expr {$east - $side}]
    }
    set south [expr {$middle - $side / 2}]
    # Keep the box 15 um clear of every SRAM: shift it south below one that it meets
    foreach macro [$::block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        set box [$macro getBBox]
        set clear [expr {15 * $::dbu}]
        if {$west < [$box xMax] + $clear && $east > [$box xMin] - $clear
            && $south < [$box yMax] + $clear && $south + $side > [$box yMin] - $clear} {
            set south [expr {[$box yMin] - $clear - $side}]
        }
    }
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set fx [expr {$x1 > $x0 ? ($x - $x0) / double($x1 - $x0) : 0.5}]
        set fy [expr {$y1 > $y0 ? ($y - $y0) / double($y1 - $y0) : 0.5}]
        $inst setLocation [expr {$west + int($fx * $side)}] [expr {$south + int($fy * $side)}]
        $inst setPlacementStatus PLACED
    }
    puts [format "place: %d cells of %s (%.0f um2) moved into a box of %.0f um a side, %.1f %.1f to %.1f %.1f" \
        [llength $insts] $name [expr {$area / double($::dbu) / $::dbu}] [expr {$side / double($::dbu)}] \
        [expr {$west / double($::dbu)}] [expr {$south / double($::dbu)}] \
        [expr {$east / double($::dbu)}] [expr {($south + $side) / double($::dbu)}]]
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

# Place each lane's clock gate at the gap end of its street, on its banks' side.
# Map k of lane l serves bank l + k * lanes, and every bank of a lane stands in one
# column, in one row (8 lanes) or in both (4 lanes).
set lane_banks [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^g_lane\\\[([0-9]+)\\\]\.(?:g_map\\\[([0-9]+)\\\]\.)?u_freemap/} [$inst getName] -> lane slot]} {
        dict set lane_banks $lane [expr {$slot eq "" ? 0 : $slot}] 1
    }
}
set lane_count [dict size $lane_banks]
if {$lane_count == 0} {
    error "place: no free maps found"
}
dict for {lane slots} $lane_banks {
    set gate [$block findInst "g_lane\\\[$lane\\\].u_lane/u_clock_gate/u_gate"]
    if {$gate eq "NULL"} {
        error "place: no clock gate in lane $lane"
    }
    set banks [lmap slot [dict keys $slots] { expr {$lane + $slot * $lane_count} }]
    set column [expr {[lindex $banks 0] % 4}]
    set x [expr {[lindex $streets [expr {$column / 2}]] + ($column % 2 ? 30 : -30) * $dbu}]
    set row_side [expr {[tcl::mathfunc::min {*}$banks] < 4 ? 1 : -1}]
    move_to lane_gate_$lane [list $gate] $x [expr {$gap_middle + $row_side * 35 * $dbu}]
}

# Place each bank's read address register and read data capture flops in its read
# channel, beside the middle of its read data pins, so that the half-cycle reads
# and the addresses that reach around the port-0 corner stay short
foreach bank [lsort -integer [dict keys $columns_of_bank]] {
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

# READER_PORT_BOX=1 moves the reader's port logic into a box beside the rasterizer
# pins; it is off by default until a global route of it has no overflow. Run p17c
# read +0.313 ns at placement and +0.274 ns after the tree, against -0.055 and +0.027
# with the default, but its global route ended at 63 tracks of overflow after 100
# rounds, with a demand of 820,542 against 721,783. READER_PORT_BOX=2 (p17d) moves
# the drain scan's multiplexer too, and overflowed by 703 tracks at the box.
if {[info exists ::env(READER_PORT_BOX)] && $::env(READER_PORT_BOX) in {1 2}} {
    # Place the reader's port registers beside the rasterizer pins: every reader flop that
    # a rasterizer input reaches through logic alone (the request handshake, the bank and
    # seen flags, the request tile, the output queue that rast_rsp_ready selects), the
    # logic between the pins and those flops, port buffers included, and the logic in
    # front of the flops that serves only the group. On n4's routed database the queue
    # stayed in the row gap with rast_rsp_ready's gates, and that input crossed the die to
    # them and back to the streaming flop (-0.261 ns). Moving the flops alone left the
    # gates in the gap and read -4.249 ns on rast_rsp_ready at placement (run p17a).
    proc port_logic {ports sources prefix depth} {
        set flops [dict create]
        set visited [dict create]
        set frontier {}
        set nets [lmap port $ports { [$::block findBTerm $port] getNet }]
        foreach source $sources {
            foreach out [$source getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            }
        }
        foreach net $nets {
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend frontier [$load getInst]
                }
            }
        }
        for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
            set next {}
            foreach inst $frontier {
                set name [$inst getName]
                if {[dict exists $visited $name] || [dict exists $flops $name]} {
                    continue
                }
                set master [$inst getMaster]
                if {[$master isSequential]} {
                    if {[string match $prefix $name]} {
                        dict set flops $name $inst
                    }
                    continue
                }
                if {[$master getType] ne "CORE" || [$inst isFixed]} {
                    continue
                }
                dict set visited $name $inst
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        foreach sink [[$out getNet] getITerms] {
                            if {[$sink isInputSignal]} {
                                lappend next [$sink getInst]
                            }
                        }
                    }
                }
            }
            set frontier $next
        }
        # Keep the visited gates that lead to one of the flops
        set between [dict create]
        set frontier [dict values $flops]
        while {[llength $frontier]} {
            set next {}
            foreach inst $frontier {
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                        continue
                    }
                    foreach source [[$iterm getNet] getITerms] {
                        set driver [$source getInst]
                        set name [$driver getName]
                        if {[$source isOutputSignal] && [dict exists $visited $name] && ![dict exists $between $name]} {
                            dict set between $name $driver
                            lappend next $driver
                        }
                    }
                }
            }
            set frontier $next
        }
        return [list [dict values $flops] [dict values $between]]
    }
    set rast_inputs {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^rast_(req_valid|req_tile|rsp_ready|release)} [$bterm getName]]} {
            lappend rast_inputs [$bterm getName]
        }
    }
    # READER_PORT_BOX=2 also walks from the slot's served flops, so that the drain
    # scan's multiplexer over them moves too: in p17c each served net ran to both
    # multiplexers, 400 um longer than before
    set sources {}
    if {$::env(READER_PORT_BOX) eq "2"} {
        foreach inst [$block getInsts] {
            if {[string match {u_slot/served\\\[*} [$inst getName]] && [[$inst getMaster] isSequential]} {
                lappend sources $inst
            }
        }
        puts "place: walks start from [llength $sources] served flops too"
    }
    lassign [port_logic $rast_inputs $sources u_reader/* 10] port_flops port_gates
    foreach name {u_reader/rast_req_ready u_reader/streaming} {
        if {[lsearch -exact [lmap flop $port_flops { $flop getName }] "$name\$_DFF_PN0_"] < 0} {
            error "place: $name not among the reader's port registers"
        }
    }
    set request_cells [lsort -unique [concat [with_cone $port_flops 3] $port_gates]]
    puts "place: [llength $port_flops] reader port registers, [llength $port_gates] gates from the pins to them,\
        [llength $request_cells] cells in all"
    set rast_y 0
    set rast_x 0
    set rast_count 0
    foreach bterm [$block getBTerms] {
        if {[string match rast_* [$bterm getName]]} {
            set box [$bterm getBBox]
            incr rast_x [$box xMin]
            incr rast_y [$box yMin]
            incr rast_count
        }
    }
    move_into_box request_port $request_cells [expr {$rast_x / $rast_count - 30 * $dbu}] [expr {$rast_y / $rast_count}] 0.35
} else {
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
}

# REGPORT_WEST=1 moves the register port's reg_clk logic into a box at the west edge,
# beside the register pins, as the plan places it. Global placement put its 253 cells
# with the register unit in the street between columns 2 and 3 (x 1,921 um, y
# 1,274 um on n6), where every router marker, DRC marker and short of n6 lies. Off by
# default: run p18 raised the global-route probe's demand by 13% and its overflow
# from 10,490 to 14,838 tracks, since the port's wires to the register unit are many.
if {[info exists ::env(REGPORT_WEST)] && $::env(REGPORT_WEST) eq "1"} {
    set regport_cells [lmap inst [$block getInsts] { expr {[string match u_regport/* [$inst getName]] ? $inst : [continue]} }]
    set pin_y 0
    set pin_count 0
    foreach bterm [$block getBTerms] {
        if {[regexp {^reg_(req|write|addr|wdata|rdata|ack)} [$bterm getName]]} {
            incr pin_y [[$bterm getBBox] yMin]
            incr pin_count
        }
    }
    set core [$block getCoreArea]
    move_into_box register_port $regport_cells [expr {[$core xMin] + 20 * $dbu}] [expr {$pin_y / $pin_count}] 0.35 west
}

# Repair slew, capacitance and fanout, and buffer the long wires
set start [clock seconds]
estimate_parasitics -placement
repair_design
puts "place: repair took [expr {[clock seconds] - $start}] s"
report_design_area

write_stage 3_1_place
