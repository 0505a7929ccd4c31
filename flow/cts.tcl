# Clock tree

source flow/load.tcl
source flow/corners.tcl

# Add a typical scene, where sign-off holds clock-pin slew to 150 ps. It takes the
# slow corner's wire RC, which leaves some margin.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
load_corners
define_scene tt -liberty [list sky130_fd_sc_hd__tt_025C_1v80 [get_name [get_libs ${::sram}_*]]]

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
proc add_buffer {name x y input output {master ""}} {
    if {$master eq ""} {
        set master $::clock_buffer
    }
    set inst [odb::dbInst_create $::block $master $name]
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

# Estimate clock wires on met3 and met4 from here on. The router takes clocks from
# met3 up and finds few free met5 tracks, and met5's low resistance hid up to 0.5 ns
# of delay on long tap nets that r1 routed on met3. The tree builder itself keeps
# met4 and met5: sized with met3, its trees came out 0.3 ns later at the far end.
set_wire_rc -clock -layers {met3 met4}
set_wire_rc -corner ff -clock -layers {met3 met4}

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

# Time the tree with propagated clocks while it is trimmed below
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latency of every core_clk register clock pin by scene, as the port budgets take it
proc register_latencies {} {
    sta::worst_slack_cmd max
    set found [dict create]
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[string match spare_* $name]} {
            continue
        }
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {[dict exists $times core_clk]} {
            dict set found $name [dict get $times core_clk]
        }
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Find the registers on port paths: those that a timed input reaches and those that
# start a path to an output. The resets are bounded by set_max_delay and the test
# inputs held by case analysis, so neither has a port register.
set held {core_rst_n reg_rst_n scan_mode scan_en}
set port_inputs [lmap port [all_inputs -no_clocks] { expr {[get_name $port] in $held ? [continue] : $port} }]
set register_of [dict create]
set pin_of [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_of [get_full_name [$pin instance]] [get_full_name $pin]
    dict set pin_of [get_full_name $pin] $pin
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $port_inputs -endpoints_only -flat] \
        [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    if {[catch {get_full_name [$pin instance]} instance] || ![dict exists $register_of $instance]} {
        continue
    }
    dict set port_registers [dict get $register_of $instance] 1
}
set port_registers [dict keys $port_registers]
puts "cts: [llength $port_registers] registers on port paths"

# Report how far the port registers of core_clk lie from its mean arrival, at each
# scene, against the 0.5 ns that the specification allows with macros
proc report_port_skew {} {
    set latencies [register_latencies]
    foreach scene {ss tt ff} {
        set average [mean [lmap {pin times} $latencies { dict get $times $scene }]]
        set worst 0.0
        set worst_pin ""
        set over 0
        set count 0
        foreach pin $::port_registers {
            if {![dict exists $latencies $pin]} {
                continue
            }
            incr count
            set offset [expr {[dict get $latencies $pin $scene] - $average}]
            if {abs($offset) > 0.5e-9} {
                incr over
            }
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_pin $pin
            }
        }
        puts [format "cts: port registers at %s: mean arrival %.3f ns, farthest %+.3f ns (%s), %d of %d over 0.5 ns" \
            $scene [expr {$average * 1e9}] [expr {$worst * 1e9}] $worst_pin $over $count]
    }
}

# Slew of a pin's rising and falling edge at one scene, in seconds. The report
# string gives it in the session's unit of nanoseconds.
proc pin_slew {pin scene} {
    set vertex [lindex [$pin vertices] 0]
    set scenes [list [sta::find_scene $scene]]
    expr {1e-9 * max([sta::Vertex_slew_scenes_string $vertex rise $scenes max 0 6], \
        [sta::Vertex_slew_scenes_string $vertex fall $scenes max 0 6])}
}

# Register and SRAM clock pins, spares left out
proc clock_pins {} {
    lmap pin [concat [all_registers -clock_pins] [get_pins -hierarchical *u_macro/clk*]] {
        expr {[string match spare_* [get_full_name $pin]] ? [continue] : $pin}
    }
}

# Report the slowest clock pin at each scene
proc report_clock_slew {} {
    sta::worst_slack_cmd max
    foreach scene {ss tt ff} {
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach pin [clock_pins] {
            set slew [pin_slew $pin $scene]
            if {$slew > 0.15e-9} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        puts [format "cts: clock-pin slew at %s: worst %.1f ps (%s), %d pins over 150 ps" \
            $scene [expr {$worst * 1e12}] $worst_pin $over]
    }
}

# Tree cells: clock buffers and lane clock gates
proc is_tree_cell {inst} {
    regexp {__clkbuf_|__sdlclkp_} [[$inst getMaster] getName]
}

# Mean location of the cells of some terminals
proc centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] left bottom
        incr x $left
        incr y $bottom
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Split the nets whose clock pins are slow at tt. A leaf net is cut in two across
# its longer side, and the new half gets a copy of the leaf buffer on the same input,
# so the latency stays. Where registers hang on a net that also drives buffers, they
# get a buffer of their own beside them, fed from the same input as the net's driver.
set split_count 0
proc split_slow_nets {limit} {
    sta::worst_slack_cmd max
    set slow [dict create]
    foreach pin [clock_pins] {
        if {[pin_slew $pin tt] > $limit} {
            set net [[sta::sta_to_db_pin $pin] getNet]
            dict set slow [$net getId] $net
        }
    }
    foreach net [dict values $slow] {
        set driver [[$net getFirstOutput] getInst]
        set sinks {}
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[is_tree_cell [$iterm getInst]]} {
                incr buffers
            } else {
                lappend sinks $iterm
            }
        }
        set index [incr ::split_count]
        set new_net [odb::dbNet_create $::block clock_split_${index}_net]
        $new_net setSigType CLOCK
        set input [expr {[$driver findITerm A] eq "NULL" ? $net : [[$driver findITerm A] getNet]}]
        if {$buffers == 0 && [llength $sinks] > 1 && $input ne $net} {
            set box [$net getTermBBox]
            set axis [expr {[$box dx] > [$box dy] ? 0 : 1}]
            set sinks [lsort -integer -command [list compare_location $axis] $sinks]
            set half [expr {[llength $sinks] / 2}]
            set moved [lrange $sinks $half end]
            lassign [centre $moved] x y
            add_buffer clock_split_$index $x $y $input $new_net [$driver getMaster]
            $driver setLocation {*}[centre [lrange $sinks 0 [expr {$half - 1}]]]
        } else {
            set moved $sinks
            lassign [centre $moved] x y
            add_buffer clock_split_$index $x $y $input $new_net
        }
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $new_net
        }
    }
    return [dict size $slow]
}

proc compare_location {axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
}

# Rising latency of a pin at ss, in seconds
proc latency_ss {pin} {
    dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] core_clk ss
}

# Driving pin of a pin's net, and the input pin of a clock buffer
proc driver_of {pin} {
    foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "output"} {
            return $other
        }
    }
    return ""
}

proc buffer_input {inst} {
    if {![string match *__clkbuf_* [get_name [$inst cell]]]} {
        return ""
    }
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "input"} {
            return $pin
        }
    }
    return ""
}

# Move clock pins to a new net, and remove a buffer of an earlier round that has no
# loads left
proc move_pins {iterms net} {
    set old [[lindex $iterms 0] getNet]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    if {[llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [[$old getFirstOutput] getInst]
        odb::dbNet_destroy $old
    }
}

proc new_clock_net {} {
    set net [odb::dbNet_create $::block clock_port_[incr ::balance_count]_net]
    $net setSigType CLOCK
    return $net
}

# Bring each port register to within limit of the mean arrival at ss. Registers of
# one leaf that arrive late move, as a group, to a new buffer fed from the tree net
# whose arrival, plus a buffer's delay, comes closest to the mean. Groups that pick
# the same net share a branch buffer beside them, in parallel with that net's
# driver, so that the tree net above gains one load rather than several long ones.
# Registers that arrive early get a buffer in front of them. A clkbuf_16 that drives
# a few registers beside it takes about 0.35 ns at ss.
set balance_count 0
set buffer_delay 0.35e-9
proc balance_port_registers {early_limit late_limit} {
    set latencies [register_latencies]
    set average [mean [lmap {pin times} $latencies { dict get $times ss }]]
    set groups [dict create]
    foreach name $::port_registers {
        if {![dict exists $latencies $name]} {
            continue
        }
        set offset [expr {[dict get $latencies $name ss] - $average}]
        if {$offset >= -$early_limit && $offset <= $late_limit} {
            continue
        }
        set pin [dict get $::pin_of $name]
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend groups [list [$net getId] [expr {$offset > 0}]] [list $pin $offset]
    }
    set moved 0
    set branches [dict create]
    dict for {key members} $groups {
        lassign $key id late
        set pins [lmap member $members { lindex $member 0 }]
        set iterms [lmap pin $pins { sta::sta_to_db_pin $pin }]
        set offset [mean [lmap member $members { lindex $member 1 }]]
        set net [[lindex $iterms 0] getNet]
        if {!$late} {
            set new_net [new_clock_net]
            add_buffer [regsub {_net$} [$new_net getName] ""] {*}[centre $iterms] $net $new_net \
                [$::db findMaster sky130_fd_sc_hd__clkbuf_4]
            puts [format "cts: %d port registers %+.3f ns from the mean on %s get a delay buffer" \
                [llength $pins] [expr {$offset * 1e9}] [$net getName]]
            move_pins $iterms $new_net
            incr moved
            continue
        }
        set input [buffer_input [[driver_of [lindex $pins 0]] instance]]
        set best ""
        set best_error [expr {abs($offset) - 0.05e-9}]
        while {$input ne ""} {
            set error [expr {[latency_ss $input] + $::buffer_delay - $average}]
            if {abs($error) < abs($best_error)} {
                set best [[sta::sta_to_db_pin $input] getNet]
                set best_error $error
            }
            set upper [driver_of $input]
            set input [expr {$upper eq "" ? "" : [buffer_input [$upper instance]]}]
        }
        if {$best eq ""} {
            puts [format "cts: %d late port registers on %s have no earlier tree net" [llength $pins] [$net getName]]
            continue
        }
        dict lappend branches [$best getId] [list $best $iterms $offset $best_error]
    }
    dict for {id entries} $branches {
        set target [lindex $entries 0 0]
        set feed $target
        set driver [[$target getFirstOutput] getInst]
        if {[llength $entries] > 1 && [$driver findITerm A] ne "NULL"} {
            set feed [new_clock_net]
            add_buffer [regsub {_net$} [$feed getName] ""] {*}[centre [concat {*}[lmap entry $entries { lindex $entry 1 }]]] \
                [[$driver findITerm A] getNet] $feed
        }
        foreach entry $entries {
            lassign $entry target iterms offset expected
            set new_net [new_clock_net]
            add_buffer [regsub {_net$} [$new_net getName] ""] {*}[centre $iterms] $feed $new_net
            puts [format "cts: %d port registers %+.3f ns from the mean move from %s to a branch beside %s, expected %+.3f ns" \
                [llength $iterms] [expr {$offset * 1e9}] [[[lindex $iterms 0] getNet] getName] [$target getName] \
                [expr {$expected * 1e9}]]
            move_pins $iterms $new_net
            incr moved
        }
    }
    return $moved
}

report_port_skew
report_clock_slew

# Register clock pins below a tree net, by the names that the timer gives them
proc tree_registers {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_tree_cell $inst]} {
                set output [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {![[$inst getMaster] isBlock]} {
                lappend found "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

# Delay each tap whose registers arrive, on average, more than limit ahead of the
# mean at ss, by a buffer between the tap and its tree
proc balance_taps {limit round} {
    set latencies [register_latencies]
    set average [mean [lmap {pin times} $latencies { dict get $times ss }]]
    set delayed 0
    foreach name [dict keys $::tap_delays] {
        set net [$::block findNet [dict get $::tap_delays $name]]
        set times [lmap pin [tree_registers $net] { expr {[dict exists $latencies $pin] ? [dict get $latencies $pin ss] : [continue]} }]
        set offset [expr {[mean $times] - $average}]
        puts [format "cts: %s tree of %d registers arrives %+.3f ns from the mean at ss" $name [llength $times] [expr {$offset * 1e9}]]
        if {$offset >= -$limit} {
            continue
        }
        set tap [[$net getFirstOutput] getInst]
        set below [odb::dbNet_create $::block ${name}_delayed_${round}_net]
        $below setSigType CLOCK
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $below
            }
        }
        add_buffer ${name}_delay_$round {*}[$tap getLocation] $net $below
        dict set ::tap_delays $name [$below getName]
        incr delayed
    }
    return $delayed
}

# Delay the taps whose trees run more than 0.3 ns early, at most twice each, so that
# fewer port registers need buffers of their own. The limit is loose because r1's
# routed tree clocked the reader registers under tap 2 0.6 ns later than any
# estimate here, and a delayed tap 2 took them to +0.4 ns at global route.
set tap_delays [dict create]
foreach net $tap_nets {
    dict set tap_delays [$net getName] [$net getName]
}
for {set round 1} {$round <= 2} {incr round} {
    set count [balance_taps 0.30e-9 $round]
    puts "cts: tap round $round delayed $count taps"
    if {$count == 0} {
        break
    }
    estimate_parasitics -placement
}

# Balance the port registers to the mean arrival at ss, to 0.25 ns for late ones and
# 0.40 ns for early ones. r1's routed tree put late registers up to 0.5 ns further
# from the mean than this estimate, and early ones about 0.1 ns.
for {set round 1} {$round <= 4} {incr round} {
    set count [balance_port_registers 0.40e-9 0.25e-9]
    puts "cts: balance round $round moved $count groups of port registers"
    if {$count == 0} {
        break
    }
    estimate_parasitics -placement
}

# Split slow clock nets, the delay buffers among them, until every clock pin is
# under 100 ps at tt. The routed leaves along the read channels came out up to 1.4
# times slower than this estimate, against the 150 ps limit.
for {set round 1} {$round <= 3} {incr round} {
    set count [split_slow_nets 0.10e-9]
    puts "cts: slew round $round split $count clock nets"
    if {$count == 0} {
        break
    }
    estimate_parasitics -placement
}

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

report_port_skew
report_clock_slew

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
report_port_skew
report_clock_slew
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
