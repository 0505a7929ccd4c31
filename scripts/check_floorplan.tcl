# Floorplan and scan targets on the placed design

# Read the flow's databases unless FLOORPLAN_PLACED and FLOORPLAN_START name others
set placed_db build/flow/3_place.odb
set start_db build/flow/2_2_floorplan.odb
if {[info exists ::env(FLOORPLAN_PLACED)]} {
    set placed_db $::env(FLOORPLAN_PLACED)
}
if {[info exists ::env(FLOORPLAN_START)]} {
    set start_db $::env(FLOORPLAN_START)
}

set failures 0
proc result {ok name detail} {
    if {$ok} {
        puts "check_floorplan: pass $name: $detail"
    } else {
        puts "check_floorplan: FAIL $name: $detail"
        incr ::failures
    }
}

proc um {value} { expr {$value / 1000.0} }
proc area_of {master} { expr {[$master getWidth] * [$master getHeight] / 1.0e6} }

# Utilization at the start, as the floorplan was sized: cells, taps and SRAMs over the core
puts "check_floorplan: reading $start_db"
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set block [[$start getChip] getBlock]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
set used 0.0
foreach inst [$block getInsts] {
    set used [expr {$used + [area_of [$inst getMaster]]}]
}
set start_utilization [expr {100.0 * $used / $core_area}]
result [expr {abs($start_utilization - 46.0) <= 0.5}] utilization \
    [format "%.2f%% of the core at the start, target 46%%" $start_utilization]
set aspect [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($aspect - 1.4) <= 0.03}] aspect [format "core %.0f x %.0f um, %.3f:1, target 1.4:1" \
    [um [$core dx]] [um [$core dy]] $aspect]
odb::dbDatabase_destroy $start

puts "check_floorplan: reading $placed_db"
read_db $placed_db
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]

# Sort the instances
set macros {}
set cells {}
set spares {}
set cell_area 0.0
set spare_area 0.0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]

    # Leave out the fill and decaps of a final database, which fill every free site
    if {[$master getType] eq "CORE_SPACER" || [regexp {__(decap|fill)_} [$master getName]]} {
        continue
    }
    set used [expr {$used + [area_of $master]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
        dict lappend spares $group $inst
        set spare_area [expr {$spare_area + [area_of $master]}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        lappend cells $inst
        set cell_area [expr {$cell_area + [area_of $master]}]
    }
}
set placed_utilization [expr {100.0 * $used / $core_area}]
result [expr {$placed_utilization <= 55.0}] utilization \
    [format "%.2f%% as placed, at most 55%% before the clock tree" $placed_utilization]

# SRAMs: nine, long edges north to south
result [expr {[llength $macros] == 9}] macros "[llength $macros] SRAMs"
set banks {}
set pointer ""
foreach inst $macros {
    set orient [$inst getOrient]
    result [expr {$orient in {R90 R270 MXR90 MYR90}}] orientation "[$inst getName] at $orient"
    if {[regexp {^g_bank\\\[([0-9]+)\\\]\.} [$inst getName] -> bank]} {
        dict set banks $bank $inst
    } else {
        set pointer $inst
    }
}

# The side of an SRAM on which a pin lies
proc pin_side {inst pin} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne $pin} {
            continue
        }
        set box [$inst getBBox]
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set distances [list [expr {$x - [$box xMin]}] W [expr {[$box xMax] - $x}] E \
            [expr {$y - [$box yMin]}] S [expr {[$box yMax] - $y}] N]
        return [lindex [lsort -stride 2 -index 0 -real $distances] 1]
    }
    error "no pin $pin on [$inst getName]"
}

# Banks 0 to 3 in the top row and 4 to 7 in the bottom row, west to east. Each pair
# faces its lane street with the port-0 long edge (din0), and the port-0 short edge
# (csb0) faces the gap between the rows.
result [expr {[dict size $banks] == 8}] banks "[dict size $banks] list banks"
foreach bank [lsort -integer [dict keys $banks]] {
    set inst [dict get $banks $bank]
    set column [expr {$bank % 4}]
    set street_side [expr {$column % 2 ? "W" : "E"}]
    set gap_side [expr {$bank < 4 ? "S" : "N"}]
    set data_side [pin_side $inst din0\[0\]]
    set select_side [pin_side $inst csb0]
    result [expr {$data_side eq $street_side && $select_side eq $gap_side}] port_edges \
        "bank $bank: port-0 long edge $data_side (street $street_side), short edge $select_side (gap $gap_side)"
    if {$column > 0} {
        set west [dict get $banks [expr {$bank - 1}]]
        if {[[$west getBBox] xMax] >= [[$inst getBBox] xMin]} {
            result 0 columns "bank $bank lies west of bank [expr {$bank - 1}]"
        }
    }
}
foreach bank {0 1 2 3} {
    if {[[[dict get $banks [expr {$bank + 4}]] getBBox] yMax] >= [[[dict get $banks $bank] getBBox] yMin]} {
        result 0 rows "bank [expr {$bank + 4}] is not below bank $bank"
    }
}

# The pointer SRAM stands in the east band, east of every bank
set field_east [[[dict get $banks 3] getBBox] xMax]
result [expr {$pointer ne "" && [[$pointer getBBox] xMin] > $field_east}] pointer_sram \
    "pointer SRAM west edge at [um [[$pointer getBBox] xMin]] um, field ends at [um $field_east] um"

# Keep-outs: SRAM edges on the core boundary or 14 um inside it, SRAMs 60 um apart,
# their top edges 0.8 um above a multiple of 6.9 um, no cell within 10 um of one
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    foreach {edge boundary} [list [$box xMin] [$core xMin] [$box yMin] [$core yMin]] {
        set distance [um [expr {$edge - $boundary}]]
        result [expr {$distance == 0 || $distance >= 14.0}] boundary "$name [format %.2f $distance] um from the core's west or south edge"
    }
    foreach {edge boundary} [list [$box xMax] [$core xMax] [$box yMax] [$core yMax]] {
        set distance [um [expr {$boundary - $edge}]]
        result [expr {$distance == 0 || $distance >= 14.0}] boundary "$name [format %.2f $distance] um from the core's east or north edge"
    }
    set top [um [$box yMax]]
    set off_grid [expr {fmod($top - 0.8 + 1e-6, 6.9)}]
    result [expr {$off_grid < 0.01}] top_grid [format "%s top edge at %.3f um" $name $top]
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        set dx [expr {max(0, max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax]))}]
        set dy [expr {max(0, max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax]))}]
        if {[um [expr {hypot($dx, $dy)}]] < 60.0} {
            result 0 spacing "$name is [um [expr {hypot($dx, $dy)}]] um from [$other getName]"
        }
    }
}
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set keepout [$macro getBBox]
        if {[$box xMax] > [$keepout xMin] - 10000 && [$box xMin] < [$keepout xMax] + 10000
            && [$box yMax] > [$keepout yMin] - 10000 && [$box yMin] < [$keepout yMax] + 10000} {
            incr intruders
            if {$intruders <= 5} {
                puts "check_floorplan: [$inst getName] within 10 um of [$macro getName]"
            }
        }
    }
}
result [expr {$intruders == 0}] halo "$intruders cells within 10 um of an SRAM"

# Channels under 100 um between an SRAM and the core boundary carry a partial blockage
set blockages {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= 50} {
        lappend blockages [$blockage getBBox]
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set channels {}
    set west [expr {[$box xMin] - [$core xMin]}]
    set south [expr {[$box yMin] - [$core yMin]}]
    if {$west > 0 && $west < 100000} {
        lappend channels [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]]
    }
    if {$south > 0 && $south < 100000} {
        lappend channels [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]]
    }
    foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        set covered 0
        foreach blockage $blockages {
            if {[$blockage xMin] <= $x0 && [$blockage xMax] >= $x1 && [$blockage yMin] <= $y0 && [$blockage yMax] >= $y1} {
                set covered 1
            }
        }
        result $covered channel_blockage "[$inst getName] channel [um $x0] [um $y0] [um $x1] [um $y1]"
    }
}

# Pins by side
set clock_y ""
foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq "core_clk"} {
        set clock_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
    }
}
set gap_bottom [[[dict get $banks 4] getBBox] yMax]
set gap_top [[[dict get $banks 0] getBBox] yMin]
result [expr {$clock_y ne "" && $clock_y > $gap_bottom && $clock_y < $gap_top}] clock_pin \
    "core_clk at [um $clock_y] um, gap between the rows [um $gap_bottom] to [um $gap_top] um"
set wrong 0
set counts {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set side [expr {[$box xMin] == [$die xMin] ? "W" : [$box xMax] == [$die xMax] ? "E" :
                [$box yMin] == [$die yMin] ? "S" : [$box yMax] == [$die yMax] ? "N" : "inside"}]
            if {$name in {VPWR VGND}} {
                set ok [expr {($layer eq "met5" && $side in {E W}) || ($layer eq "met4" && $side in {N S})}]
                set rule "met5 east or west, met4 north or south"
            } elseif {[string match m_axi_* $name]} {
                set ok [expr {$side eq "N" && $x - [$die xMin] <= 1500000}]
                set rule "north within 1.5 mm of the west end"
            } elseif {[string match rast_* $name]} {
                set ok [expr {$side eq "E" && $clock_y ne "" && abs($y - $clock_y) <= 300000}]
                set rule "east within 300 um of the clock pin's height"
            } else {
                set ok [expr {$side eq "W"}]
                set rule "west"
            }
            dict incr counts "$side $layer"
            if {!$ok} {
                incr wrong
                if {$wrong <= 10} {
                    puts "check_floorplan: pin $name on $layer at [um $x] [um $y] ($side), wants $rule"
                }
            }
        }
    }
}
result [expr {$wrong == 0}] pin_sides "$wrong pins on the wrong side; [dict map {key count} $counts {set count}]"

# Routing layers met1 to met5: pins, supply shapes and the tracks
set layers_used {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set layers_used [[$box getTechLayer] getName] 1
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} {
                dict set layers_used [[$shape getTechLayer] getName] 1
            }
        }
    }
}
set tracks {}
foreach grid [$block getTrackGrids] {
    lappend tracks [[$grid getTechLayer] getName]
}
set allowed {met1 met2 met3 met4 met5}
set outside [lmap layer [dict keys $layers_used] { expr {$layer in $allowed ? [continue] : $layer} }]
result [expr {[llength $outside] == 0 && [lsort $tracks] eq [lsort [concat li1 $allowed]]}] routing_layers \
    "shapes on [lsort [dict keys $layers_used]], tracks on [lsort $tracks]"

# Scan: every flop is a scan flop
set plain 0
set scan 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__s(e?df)} $name]} {
        incr scan
    } elseif {[regexp {^sky130_fd_sc_hd__e?df} $name]} {
        incr plain
        if {$plain <= 5} {
            puts "check_floorplan: [$inst getName] is a $name"
        }
    }
}
result [expr {$plain == 0 && $scan > 0}] scan_flops "$scan scan flops, $plain plain flops"

# Spare groups: their make-up, at least 2% of the cell area, and one within 150 um of
# every cell
set expected {sky130_fd_sc_hd__sdfxtp_1 2 sky130_fd_sc_hd__nand2_1 2 sky130_fd_sc_hd__nor2_1 2
    sky130_fd_sc_hd__mux2_1 2 sky130_fd_sc_hd__inv_1 2}
set centres {}
set malformed 0
dict for {group insts} $spares {
    set makeup {}
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set master [[$inst getMaster] getName]
        if {$master ne "sky130_fd_sc_hd__conb_1"} {
            dict incr makeup $master
        }
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    foreach {master count} $expected {
        if {![dict exists $makeup $master] || [dict get $makeup $master] != $count} {
            incr malformed
        }
    }
    lappend centres [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
result [expr {[dict size $spares] > 0 && $malformed == 0}] spare_groups \
    "[dict size $spares] groups, $malformed short of 2 flops, NAND2, NOR2, MUX2 and inverters"
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]
result [expr {$share >= 2.0}] spare_area [format "%.0f um2 of spares, %.2f%% of %.0f um2 of cells" \
    $spare_area $share $cell_area]

# Bin the groups by 150 um squares, so that each cell looks at its neighbours only
set bins {}
foreach centre $centres {
    lassign $centre x y
    dict lappend bins "[expr {int($x / 150000)}] [expr {int($y / 150000)}]" $centre
}
set farthest 0.0
set uncovered 0
foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set bin_x [expr {int($x / 150000)}]
    set bin_y [expr {int($y / 150000)}]
    set nearest 1e12
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$bin_x + $dx}] [expr {$bin_y + $dy}]"
            if {![dict exists $bins $key]} {
                continue
            }
            foreach centre [dict get $bins $key] {
                set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
            }
        }
    }
    if {$nearest > 150000} {
        incr uncovered
        if {$uncovered <= 5} {
            puts [format "check_floorplan: %s at %.1f %.1f um is %.1f um from a spare group" \
                [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$nearest / 1000.0}]]
        }
    } else {
        set farthest [expr {max($farthest, $nearest)}]
    }
}
result [expr {$uncovered == 0}] spare_distance \
    [format "%d cells farther than 150 um from a group, the others within %.0f um" $uncovered [um $farthest]]

# A group beside the stall hub's final OR and beside the spare register, which the
# metal-only changes use
foreach {item pattern} {spare_at_hub u_stall_hub/u_stall_or spare_at_register {u_regs/spare\\\[*}} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst $cells {
        if {[string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    if {$count == 0} {
        result 0 $item "no cells match $pattern"
        continue
    }
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    set nearest 1e12
    foreach centre $centres {
        set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
    }
    result [expr {$nearest <= 40000}] $item [format "nearest group %.1f um from %s at %.1f %.1f um, at most 40 um" \
        [um $nearest] $pattern [um $x] [um $y]]
}

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
