# Power grid

source flow/load.tcl
read_stage 2_2_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Join cell, tap and SRAM supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Find the two SRAM rows
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend rows [expr {[[$inst getBBox] yMin] / double($dbu)}]
    }
}
set rows [lsort -real -unique $rows]
if {[llength $rows] != 2} {
    error "pdn: expected the SRAMs in two rows, found rows at $rows"
}
set row_pitch [expr {[lindex $rows 1] - [lindex $rows 0]}]

# An SRAM at R90 has its met4 supply strips along its short edges, east to west and
# parallel to met5: vssd1 1.36 um and vccd1 4.76 um in from the south edge, vccd1
# 676.6 um and vssd1 680 um in from it at the north, each 1.74 um wide. A regular met5
# pitch misses them, so the met5 straps come in two families, one pair per family and
# period: ground first over the south strips and power first over the north strips.
# The period divides the distance between the rows, so that both rows are met, and
# is picked between 50 and 90 um, on the manufacturing grid, with the two families
# far apart.
set strip_width 1.74
set south_pair [expr {1.36 + $strip_width / 2.0}]
set north_pair [expr {676.6 + $strip_width / 2.0}]
set best_separation 0.0
set row_pitch_grid [expr {round($row_pitch * 200)}]
for {set periods 10} {$periods <= 17} {incr periods} {
    if {$row_pitch_grid % $periods != 0} {
        continue
    }
    set period [expr {$row_pitch / $periods}]
    set distance [expr {fmod($north_pair - $south_pair, $period)}]
    set separation [expr {min($distance, $period - $distance)}]
    if {$separation > $best_separation} {
        set best_separation $separation
        set strap_pitch $period
    }
}
if {$best_separation < 10.0} {
    error "pdn: no met5 period keeps the two strap families apart"
}
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set ground_offset [expr {fmod([lindex $rows 0] + $south_pair - $core_y0, $strap_pitch)}]
set power_offset [expr {fmod([lindex $rows 0] + $north_pair - $core_y0, $strap_pitch)}]
puts [format "pdn: met5 pairs every %.3f um, families %.2f um apart" $strap_pitch $best_separation]

# Rails on met1, met4 straps north to south and the met5 families east to west. The
# straps run out to the die edge, which is the block's only supply connection.
#
# A met4 strap every 27.14 um (one of each rail every 54.28 um) drew a via stack down
# to the rails on every row at every strap, which takes met2 and met3 tracks there;
# n6's ECO route left all of its 94 markers in two spots beside such strap pairs among
# large drivers and diodes, and sign-off read 0.97% of drop (17.4 mV) against 3%. At
# 54.28 um the global-route probe on the same netlist read 9,137 tracks of overflow
# against 10,490 and 27 against 95 in the hot spot (run p19d), and the drop of the
# placed design, in OpenROAD's own analysis at one activity, rose from 7.9 to 10.8 mV.
# PDN_MET4_PITCH sets another pitch.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
set met4_pitch 54.28
if {[info exists ::env(PDN_MET4_PITCH)] && $::env(PDN_MET4_PITCH) ne ""} {
    set met4_pitch $::env(PDN_MET4_PITCH)
}
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch $met4_pitch -offset [expr {$met4_pitch / 2.0}] -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $strip_width -spacing 1.66 -pitch $strap_pitch \
    -offset $ground_offset -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width $strip_width -spacing 1.66 -pitch $strap_pitch \
    -offset $power_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAM strips to the met5 straps above them
define_pdn_grid -name sram -macro -cells $sram -orient {R90 R270 MXR90 MYR90} \
    -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Make the supply pins where the straps meet the die edge, 5 um deep: met5 on the
# east and west edges and met4 on the north and south edges. They replace the pins
# that pdngen draws on the top layer alone.
set die [$block getDieArea]
set depth [expr {5 * $dbu}]
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set pins 0
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set boxes {}
            if {$layer eq "met5"} {
                if {[$shape xMin] == [$die xMin]} {
                    lappend boxes [list [$shape xMin] [$shape yMin] [expr {[$shape xMin] + $depth}] [$shape yMax]]
                }
                if {[$shape xMax] == [$die xMax]} {
                    lappend boxes [list [expr {[$shape xMax] - $depth}] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            } elseif {$layer eq "met4"} {
                if {[$shape yMin] == [$die yMin]} {
                    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [expr {[$shape yMin] + $depth}]]
                }
                if {[$shape yMax] == [$die yMax]} {
                    lappend boxes [list [$shape xMin] [expr {[$shape yMax] - $depth}] [$shape xMax] [$shape yMax]]
                }
            }
            foreach box $boxes {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$shape getTechLayer] {*}$box
                $bpin setPlacementStatus FIRM
                incr pins
            }
        }
    }
    puts "pdn: $net_name has $pins pins on the outline"
}

# Count the vias on each SRAM's strips, so that a missed strap stops the flow
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach net {VPWR VGND} {
        set vias 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia] && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]
                    && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]} {
                    incr vias
                }
            }
        }
        if {$vias < 2} {
            error "pdn: [$inst getName] has $vias vias on $net"
        }
        puts [format "pdn: %-32s %s vias %d" [$inst getName] $net $vias]
    }
}

write_stage 2_3_pdn
