# Floorplan

source flow/load.tcl
read_stage 2_1_scan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {round($value * $::dbu)} }
proc snap {value pitch} { expr {ceil($value / $pitch - 1e-9) * $pitch} }

# Measure the scan netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 9} {
    error "floorplan: expected 9 SRAMs, found [llength $macros]"
}

# Size the core for 46% utilization of cells, taps and macros at 1.4:1. A tap
# (0.46 x 2.72 um) every 28 um of each free row adds 1.64% of the row area, so
# the taps are solved for together with the core.
set utilization 0.46
set aspect 1.4
set tap_share [expr {0.46 * 2.72 / (2.72 * 28.0)}]
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set site_width 0.46
set row_height 2.72
set core_height [snap [expr {sqrt($core_area / $aspect)}] $row_height]
set core_width [snap [expr {$core_area / $core_height}] $site_width]

# Leave a margin of whole sites and rows for the pins and the supply pins
set core_x0 [expr {22 * $site_width}]
set core_y0 [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $core_x0}]
set die_height [expr {$core_height + 2 * $core_y0}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $::env(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.0f x %.0f um, die %.0f x %.0f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

# SRAM sizes at R90: the long edges run north to south
set sram_master [[lindex $macros 0] getMaster]
set sram_width [expr {[$sram_master getHeight] / double($dbu)}]
set sram_height [expr {[$sram_master getWidth] / double($dbu)}]

# Channels of the field. Streets hold two lanes and free maps on each side, read
# channels the read address registers and capture flops, and the gap between the
# rows the clock trunk, the lane clock gates and the stall hub.
# The read channel between columns 1 and 2 and the gap are wider than the plan's
# first sizes (100 and 150 um): r1 left a third of its router markers where the two
# meet, and a global-route probe put 5,069 tracks of overflow outside the SRAMs
# with the first sizes, 2,299 with 140 and 200 um, and 789 with these (p14).
set west_channel 80.0
set street 250.0
set read_channel 180.0
set outer_channel 80.0
set gap 250.0
# FLOORPLAN_GAP=N sets the row gap to N um, taken from the north band, for probes of
# the gap's routing capacity (runs g1 and g2); the default stays 250 um.
if {[info exists ::env(FLOORPLAN_GAP)] && $::env(FLOORPLAN_GAP) ne ""} {
    set gap $::env(FLOORPLAN_GAP)
}
set south_channel 50.0

# Keep both long edges of an SRAM about 8 um clear of the grid's met4 straps (1.6 um
# wide, on the steps of 13.57 um from 13.57 um past the core edge that a per-rail
# pitch of 27.14 um fills; the grid's pitch of 54.28 um uses every other step), which
# would otherwise run right beside the pins on those edges. An SRAM is 15 pitches and
# 9.44 um wide, so its west edge goes 8.85 um past a strap's centre.
proc clear_of_straps {x} {
    set past [expr {fmod($x - $::core_x0 - 13.57, 27.14)}]
    set shift [expr {8.85 - $past}]
    if {$shift > 13.57} {
        set shift [expr {$shift - 27.14}]
    } elseif {$shift < -13.57} {
        set shift [expr {$shift + 27.14}]
    }
    return [expr {$::core_x0 + round(($x + $shift - $::core_x0) / 0.46) * 0.46}]
}

# Columns, west to east; each pair faces its street with the port-0 long edges
set column_x {}
set x [expr {$core_x0 + $west_channel}]
foreach space [list $street $read_channel $street $outer_channel] {
    lappend column_x [clear_of_straps $x]
    set x [expr {[lindex $column_x end] + $sram_width + $space}]
}
set field_east $x

# Rows. The top edge of each SRAM lies 0.8 um above a multiple of 6.9 um, where
# the router finds its met4 and met5 tracks free of the macro's pin geometry.
proc routable_top {lowest_top} { expr {[snap [expr {$lowest_top - 0.8}] 6.9] + 0.8} }
set bottom_top [routable_top [expr {$core_y0 + $south_channel + $sram_height}]]
set bottom_y [expr {$bottom_top - $sram_height}]
set top_top [routable_top [expr {$bottom_top + $gap + $sram_height}]]
set top_y [expr {$top_top - $sram_height}]
set gap_middle [expr {($bottom_top + $top_y) / 2.0}]

# Orientation by row and column. The top row has its port-0 short edge (csb0, web0,
# clk0, addr0[8:2]) on the south side, facing the gap, the bottom row on the north
# side. Columns 0 and 2 have the port-0 long edge on the east, columns 1 and 3 on
# the west, so that each pair faces its street.
set top_orient {R90 MXR90 R90 MXR90}
set bottom_orient {MYR90 R270 MYR90 R270}

# Place the eight banks: banks 0 to 3 in the top row, 4 to 7 in the bottom row
proc place_sram {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-32s %-6s at %8.2f %8.2f" [$inst getName] $orient $x $y]
}
set pointer ""
foreach inst $macros {
    if {[regexp {^g_bank\\\[([0-9]+)\\\]\.} [$inst getName] -> bank]} {
        set column [expr {$bank % 4}]
        if {$bank < 4} {
            place_sram $inst [lindex $column_x $column] $top_y [lindex $top_orient $column]
        } else {
            place_sram $inst [lindex $column_x $column] $bottom_y [lindex $bottom_orient $column]
        }
    } elseif {[string match u_pointer_sram/* [$inst getName]]} {
        set pointer $inst
    } else {
        error "floorplan: unknown SRAM [$inst getName]"
    }
}

# Place the pointer SRAM in the middle of the east band, level with the top row.
# MYR90 turns its port-1 short edge (addr1[6:2], csb1) south, towards the rasterizer
# pins, and its read data west, towards the reader and the field.
set core_east [expr {$core_x0 + $core_width}]
set east_band [expr {$core_east - $field_east}]
if {$east_band < $sram_width + 2 * 60.0} {
    error "floorplan: east band of $east_band um has no room for the pointer SRAM"
}
set pointer_x [clear_of_straps [expr {$field_east + ($east_band - $sram_width) / 2.0}]]
place_sram $pointer $pointer_x $top_y MYR90
set north_band [expr {$core_y0 + $core_height - $top_top}]
puts [format "floorplan: field %.0f x %.0f um, north band %.0f um, east band %.0f um, gap middle at %.2f" \
    [expr {$field_east - $core_x0}] [expr {$top_top - $bottom_y}] $north_band $east_band $gap_middle]

# Fill the channels under 100 um at most half, so that the wires that leave the
# SRAM pins on their edges find room to get out
proc partial_blockage {x0 y0 x1 y1} {
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density 50
    puts [format "floorplan: partial blockage %.1f %.1f %.1f %.1f" $x0 $y0 $x1 $y1]
}
set first_x [lindex $column_x 0]
set last_east [expr {[lindex $column_x 3] + $sram_width}]
partial_blockage $core_x0 $bottom_y $first_x $bottom_top
partial_blockage $core_x0 $top_y $first_x $top_top
partial_blockage $core_x0 $core_y0 $last_east $bottom_y

# Keep cells 10 um off every SRAM edge by cutting the rows there, so that the
# pins can be reached, then add taps
set halo 10.0
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $halo -halo_width_y $halo

# Pins. The clock pin sits at the gap's height on the west edge, where the trunk starts.
set die_west 0
set die_east $die_width
set die_north $die_height
place_pin -pin_name core_clk -layer met3 -location [list 0 $gap_middle] -pin_size {0.3 2.0} -force_to_die_boundary

# Clocks, resets and test pins on the west edge around the clock pin
set test_pins [concat reg_clk core_rst_n reg_rst_n scan_mode scan_en \
    [lmap bit {0 1 2 3 4 5 6 7} { string cat "scan_in\[$bit\]" }] \
    [lmap bit {0 1 2 3 4 5 6 7} { string cat "scan_out\[$bit\]" }]]
set_io_pin_constraint -pin_names $test_pins \
    -region [format "left:%.2f-%.2f" [expr {$gap_middle - 70.0}] [expr {$gap_middle + 70.0}]]

# Register port on the west edge of the north band, beside its front end
set register_pins [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rdata[*] reg_ack}]
set_io_pin_constraint -pin_names $register_pins \
    -region [format "left:%.2f-%.2f" [expr {$top_top + 20.0}] [expr {$die_height - 40.0}]]

# AXI4 on the north edge, within 1.5 mm of the west end, above fetch and decode
set axi_pins [get_ports {m_axi_*}]
set_io_pin_constraint -pin_names $axi_pins -region "top:40-1460"

# Rasterizer on the east edge, within 300 um of the clock pin's height
set rast_pins [get_ports {rast_*}]
set_io_pin_constraint -pin_names $rast_pins \
    -region [format "right:%.2f-%.2f" [expr {$gap_middle - 280.0}] [expr {$gap_middle + 280.0}]]

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -corner_avoidance 20

report_design_area
write_stage 2_2_floorplan
