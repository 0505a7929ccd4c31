# Clock tree

source flow/load.tcl
source flow/corners.tcl
load_corners
read_stage 3_3_stitch
fast_rc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]
set stage_start [clock seconds]

# Find the gap between the bank rows, where the trunk runs
set top_row {}
set bottom_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^g_bank\\\[([0-9]+)\\\]\.} [$inst getName] -> bank]} {
        if {$bank < 4} {
            lappend top_row [[$inst getBBox] yMin]
        } else {
            lappend bottom_row [[$inst getBBox] yMax]
        }
    }
}
set gap_middle [expr {([tcl::mathfunc::min {*}$top_row] + [tcl::mathfunc::max {*}$bottom_row]) / 2}]
puts [format "cts: gap between the bank rows centred at %.2f um" [expr {$gap_middle / double($dbu)}]]

# Sort the loads of core_clk: flops, lane clock gates and SRAM clock pins
set clock_net [$block findNet core_clk]
set flops {}
set gates {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_pins $iterm
    } elseif {[$inst findITerm GCLK] ne "NULL"} {
        lappend gates $iterm
    } elseif {[$inst findITerm SCD] ne "NULL"} {
        set box [$inst getBBox]
        lappend flops [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}]]
    } else {
        error "cts: core_clk drives [$inst getName], which is no flop, clock gate or SRAM"
    }
}
puts "cts: core_clk drives [llength $flops] flops, [llength $gates] clock gates and [llength $sram_pins] SRAM clock pins"

# Take the SRAM clock pins off the net. The tree builder would give them a macro
# tree of their own, clocked well ahead of the flops, so they are clocked from
# the flops' trees once those are built.
foreach iterm $sram_pins {
    $iterm disconnect
}

# Place a clock buffer at a point given in database units
set clock_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_16]
proc add_buffer {name x y input output} {
    set inst [odb::dbInst_create $::block $::clock_buffer $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Cut the flops into six slices of equal count, west to east. Each slice gets a tap
# in the gap at its median x, and the tree builder grows a tree from each tap.
set taps 6
set flops [lsort -integer -index 1 $flops]
set tap_x {}
for {set index 0} {$index < $taps} {incr index} {
    set first [expr {$index * [llength $flops] / $taps}]
    set last [expr {($index + 1) * [llength $flops] / $taps}]
    lappend tap_x [lindex $flops [expr {($first + $last) / 2}] 1]
}

# Trunk: two root buffers beside the pin drive the gap, one to the three western
# taps and one to the three eastern taps. The eastern wire runs 2.4 mm, more than
# one buffer drives within the slew limit at the slow corner, so a repeater splits
# it 1.2 mm out.
set pin_x [expr {[[$block getCoreArea] xMin] + 2 * $dbu}]
set repeater_x [expr {$pin_x + 1200 * $dbu}]
set trunk_nets {}
foreach side {west east} {
    set net [odb::dbNet_create $block clock_trunk_$side]
    add_buffer clock_root_$side $pin_x $gap_middle $clock_net $net
    lappend trunk_nets $net
}
set repeated [odb::dbNet_create $block clock_trunk_east_repeated]
add_buffer clock_repeater_east $repeater_x $gap_middle [lindex $trunk_nets 1] $repeated
lappend trunk_nets $repeated
set tap_nets {}
set tap_buffers {}
for {set index 0} {$index < $taps} {incr index} {
    set net [odb::dbNet_create $block clock_tap_$index]
    set trunk [lindex $trunk_nets [expr {$index < $taps / 2 ? 0 : 2}]]
    lappend tap_buffers [add_buffer clock_tap_$index [lindex $tap_x $index] $gap_middle $trunk $net]
    lappend tap_nets $net
}
set middle [expr {([lindex $tap_x 0] + [lindex $tap_x end]) / 2}]
puts [format "cts: roots at the pin, eastern repeater at %.0f um, taps at %s um along the gap" \
    [expr {$repeater_x / double($dbu)}] [lmap x $tap_x { expr {round($x / double($dbu))} }]]

# Move each flop to the tap of its slice
for {set index 0} {$index < [llength $flops]} {incr index} {
    set iterm [lindex $flops $index 0]
    $iterm disconnect
    $iterm connect [lindex $tap_nets [expr {$index * $taps / [llength $flops]}]]
}

# Feed the lane clock gates from two more buffers beside the pin, west and east. A
# gate adds its own delay, so its lane's tree starts a stage earlier than a tap's.
set feeds [dict create]
foreach side {west east} {
    set net [odb::dbNet_create $block clock_gate_feed_$side]
    add_buffer clock_gate_feed_$side $pin_x $gap_middle $clock_net $net
    dict set feeds $side $net
}
foreach iterm $gates {
    $iterm disconnect
    set x [[[$iterm getInst] getBBox] xMin]
    $iterm connect [dict get $feeds [expr {$x < $middle ? "west" : "east"}]]
}

# Drive reg_clk from a buffer beside its pin, with repeaters every 1.2 mm at most on
# the way to the register-port flops. The tree builder would otherwise leave the
# whole wire on the port.
set register_net [$block findNet reg_clk]
set register_x 0
set register_y 0
set register_flops [lmap iterm [$register_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
foreach iterm $register_flops {
    set box [[$iterm getInst] getBBox]
    incr register_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr register_y [expr {([$box yMin] + [$box yMax]) / 2}]
}
set register_x [expr {$register_x / [llength $register_flops]}]
set register_y [expr {$register_y / [llength $register_flops]}]
set register_pin [[$block findBTerm reg_clk] getBBox]
set from_y [expr {([$register_pin yMin] + [$register_pin yMax]) / 2}]
set distance [expr {abs($register_x - $pin_x) + abs($register_y - $from_y)}]
set stages [expr {int(ceil($distance / (1200.0 * $dbu)))}]
set net $register_net
for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set next [odb::dbNet_create $block clock_register_$stage]
    add_buffer clock_register_$stage [expr {$pin_x + $fraction * ($register_x - $pin_x)}] \
        [expr {$from_y + $fraction * ($register_y - $from_y)}] $net $next
    lappend trunk_nets $next
    set net $next
}
foreach iterm $register_flops {
    $iterm disconnect
    $iterm connect $net
}
set register_root [$net getName]
puts [format "cts: reg_clk drives %d flops through %d buffers over %.0f um" \
    [llength $register_flops] $stages [expr {$distance / double($dbu)}]]

# Give the trunk double width and spacing
create_ndr -name clock_trunk -width {*2} -spacing {*2}
foreach net [concat [lrange $trunk_nets 0 end-1] [dict values $feeds]] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Legalize the trunk, then fix it and the lane clock gates in place. The tree
# builder moves the driver of each net that it builds towards the net's sinks,
# which would pull the taps out of the gap and the gates away from the streets.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst [concat $tap_buffers [lmap iterm $gates { $iterm getInst }]] {
    $inst setPlacementStatus FIRM
}

# Build the trees below the taps, behind each lane clock gate, and of reg_clk. The
# tree builder splits its list of nets at spaces, and the lane nets' escaped brackets
# would gain braces in a Tcl list, so the names go over as a plain string.
set tree_roots [concat [lmap net $tap_nets { $net getName }] \
    [lmap iterm $gates { [[[$iterm getInst] findITerm GCLK] getNet] getName }] $register_root]
set start [clock seconds]
clock_tree_synthesis -clk_nets [join $tree_roots] -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -repair_clock_nets
puts "cts: tree built in [expr {[clock seconds] - $start}] s"

# Drop the root buffer that the tree builder puts behind each tap, which repeats the
# tap buffer and cost about 0.4 ns at the slow corner. Behind each gate the root
# buffer stays but moves next to the gate, so that the gate drives only its input.
set removed 0
foreach name $tree_roots {
    set net [$block findNet $name]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] != 1 || ![string match clkbuf_0_* [[[lindex $loads 0] getInst] getName]]} {
        continue
    }
    set root [[lindex $loads 0] getInst]
    set driver [[$net getFirstOutput] getInst]
    if {[$driver findITerm GCLK] ne "NULL"} {
        $root setLocation {*}[$driver getLocation]
        continue
    }
    set below [[$root findITerm X] getNet]
    foreach iterm [$below getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $below
    incr removed
}
puts "cts: removed $removed root buffers"
detailed_placement

# Clock each SRAM pin from a buffer of its own beside the pin, fed from the net above
# the nearest leaf of the free core_clk trees. The SRAM then sits at the depth of the
# flops, and the long wire to the pin stays off the leaf, whose flops' clock edge
# it would slow.
set leaves {}
set pending $tap_nets
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend leaves [[$net getFirstOutput] getInst]
            break
        }
        if {[string match *__clkbuf_* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
}
set index 0
foreach iterm $sram_pins {
    set box [$iterm getBBox]
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set net [odb::dbNet_create $block clock_sram_$index]
    add_buffer clock_sram_$index [$box xMin] [$box yMin] [[$best findITerm A] getNet] $net
    $iterm connect $net
    puts [format "cts: %s/%s beside %s, %.0f um from it" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    incr index
}

# Repair the slew and capacitance that placement left on data nets
set start [clock seconds]
estimate_parasitics -placement
repair_design
puts "cts: repair of slew and capacitance took [expr {[clock seconds] - $start}] s"

# Time the built tree. The port budgets count from the mean clock arrival, which
# the SDC finds once the tree is marked built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[llength $::unmatched]} {
    error "constraints match nothing: [join $::unmatched {; }]"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency of the clock's rising edge at each pin, midway between early and late,
# by clock, scene and kind of pin
proc latencies {} {
    sta::worst_slack_cmd max
    set found [dict create]
    set seen [dict create]
    foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical *u_macro/clk*]] {
        set inst [$pin instance]
        set name [get_full_name $inst]
        if {[string match spare_* $name] || [dict exists $seen [get_full_name $pin]]} {
            continue
        }
        dict set seen [get_full_name $pin] 1
        set cell [get_name [$inst cell]]
        set kind [expr {[string match *sram* $cell] ? "SRAM" : "register"}]
        dict for {clock scenes} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
            dict for {scene time} $scenes {
                dict lappend found [list $clock $scene $kind] [expr {$time * 1e9}]
            }
        }
    }
    return $found
}
proc report_latency {} {
    dict for {key values} [latencies] {
        set values [lsort -real $values]
        puts [format "cts: %-8s %-2s %-8s %5d pins, latency min %.3f mean %.3f max %.3f ns" {*}$key \
            [llength $values] [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [lindex $values end]]
    }
}
report_latency

# Check that every register and SRAM clock pin hangs on a built tree: clocked through
# a tree buffer, with the clock propagated
proc on_tree {pin} {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match *__clkbuf_* [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set found 0
    while {[$paths has_next]} {
        if {[string match {*(clock prop)*} [[$paths next] tag]]} {
            set found 1
        }
    }
    $paths finish
    return $found
}
sta::worst_slack_cmd max
set off_tree {}
set clock_slew 0.0
foreach pin [concat [all_registers -clock_pins] [get_pins -hierarchical *u_macro/clk*]] {
    set name [get_full_name $pin]
    if {[string match spare_* $name]} {
        continue
    }
    if {![on_tree $pin]} {
        lappend off_tree $name
    }
    set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
if {[llength $off_tree]} {
    error "cts: [llength $off_tree] clock pins are not on a built tree, among them [lrange $off_tree 0 4]"
}
puts [format "cts: every register and SRAM clock pin is on a built tree, slowest clock edge %.3f ns" $clock_slew]

# Report setup at the slow corner and hold at the fast one
proc report_slack {label} {
    set ss [sta::find_scene ss]
    set ff [sta::find_scene ff]
    puts [format "cts: %s: setup WNS %.3f ns, TNS %.1f ns at ss; hold WNS %.3f ns, TNS %.3f ns at ff" $label \
        [expr {[sta::worst_slack_scene $ss max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $ss max] * 1e9}] \
        [expr {[sta::worst_slack_scene $ff min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $ff min] * 1e9}]]
}
report_clock_skew -setup -scenes ss -digits 3
report_clock_skew -hold -scenes ff -digits 3
report_slack "before repair"

# Repair setup in two rounds of at most 500 passes each, the second starting again
# from the endpoints that the first left. The placed design misses on paths whose
# RTL is being changed, so the effort is capped rather than left to run.
foreach round {1 2} {
    set cells [llength [$block getInsts]]
    set start [clock seconds]
    repair_timing -setup -max_passes 500
    puts "cts: setup repair round $round added [expr {[llength [$block getInsts]] - $cells}] cells in [expr {[clock seconds] - $start}] s"
    report_slack "after setup repair round $round"
}
report_checks -path_delay max -scenes ss -format end -group_path_count 10

# Repair hold at the fast corner with 50 ps of margin, which covers the scan hops
# between a lane's gated leaves and the free core_clk leaves
set cells [llength [$block getInsts]]
set start [clock seconds]
repair_timing -hold -hold_margin 0.05
puts "cts: hold repair added [expr {[llength [$block getInsts]] - $cells}] cells in [expr {[clock seconds] - $start}] s"

# Legalize the tree and the repair cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Figures of the finished stage
report_latency
report_clock_skew -setup -scenes ss -digits 3
report_clock_skew -hold -scenes ff -digits 3
report_slack "after repair"
report_checks -path_delay min -scenes ff -format end -group_path_count 10

# Setup of each lane clock gate's enable against its own clock pin
report_checks -path_delay max -scenes ss -to [get_pins -hierarchical *u_clock_gate/u_gate/GATE] \
    -format end -endpoint_path_count 1 -group_path_count 8

set worst [lindex [lsort -real [dict get [latencies] {core_clk ss register}]] end]
if {$worst > 3.5} {
    puts [format "cts: insertion delay %.3f ns at ss is over the 3.5 ns limit" $worst]
}
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] cells added in [expr {[clock seconds] - $stage_start}] s"

write_stage 4_cts
