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

# Centre of a cell's box
proc cell_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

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
        lappend flops [list $iterm {*}[cell_centre $inst]]
    } else {
        error "cts: core_clk drives [$inst getName], which is no flop, clock gate or SRAM"
    }
}
puts "cts: core_clk drives [llength $flops] flops, [llength $gates] clock gates and [llength $sram_pins] SRAM clock pins"

# Place a clock buffer at a point given in database units
set clock_buffer [$db findMaster sky130_fd_sc_hd__clkbuf_16]
proc add_buffer {name x y input output {master ""}} {
    if {$master eq ""} {
        set master $::clock_buffer
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$input ne ""} {
        [$inst findITerm A] connect $input
    }
    [output_of $inst] connect $output
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Output terminal of a buffer or inverter
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "cts: [$inst getName] has no output"
}

proc new_clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# Cut a list of {terminal x y} into groups of at most limit members within span,
# halving the longer side so that the parts fill whole groups
proc split_groups {members limit span} {
    set count [llength $members]
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count == 1 || ($count <= $limit && max($width, $height) <= $span)} {
        return [list $members]
    }
    set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
    set cut [expr {max(1, min($count - 1, round($count * ($parts / 2) / double($parts))))}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
    concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
        [split_groups [lrange $sorted $cut end] $limit $span]
}

# Legal spot among some members: the location of the member nearest their mean,
# so that a cell placed there never lands on an SRAM
proc member_centre {members} {
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
    set best ""
    set best_distance ""
    foreach member $members {
        set distance [expr {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $member
            set best_distance $distance
        }
    }
    lrange $best 1 2
}

# Move the members' terminals to a net
proc connect_members {members net} {
    foreach member $members {
        set iterm [lindex $member 0]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

# Drive each group from a new buffer at its centre, and return the buffers' inputs
# as members of the level above
proc drive_groups {groups prefix {master ""}} {
    set inputs {}
    foreach members $groups {
        set index [llength $inputs]
        set net [new_clock_net ${prefix}_${index}_net]
        lassign [member_centre $members] x y
        set inst [add_buffer ${prefix}_$index $x $y "" $net $master]
        connect_members $members $net
        lappend inputs [list [$inst findITerm A] $x $y]
    }
    return $inputs
}

# Build the core_clk tree by script, from the pin down: a root buffer, branch
# buffers and express inverters beside the pin, then zone inverters, region
# drivers and leaf buffers. At ss a clkbuf_16 stage costs 0.45 to 0.7 ns and a
# millimetre of wire only about 0.2 ns more through its driver, so the depth sets
# the insertion delay. r3's trunk and taps, with the tree builder's three levels
# below each tap, put seven buffers between the pin and the far registers (3.806
# ns at ss). The zones and most express wires are driven by clkinv_16, whose delay
# grows by 0.67 ns/pF of load at ss against 1.04 for a clkbuf_16's rising edge.
# Every path passes two inverters, which keep the clock's edge.
set leaf_limit 16
set leaf_span [expr {100 * $dbu}]
set region_limit 10
set region_span [expr {250 * $dbu}]
set gate_region_limit 4
set gate_region_span [expr {200 * $dbu}]
set zone_limit 6
set zone_span [expr {500 * $dbu}]
set branch_limit 4
set inverter [$db findMaster sky130_fd_sc_hd__clkinv_16]

# Cluster the free flops into leaves
set leaf_groups [split_groups $flops $leaf_limit $leaf_span]
set leaves [drive_groups $leaf_groups clock_leaf]
puts "cts: [llength $flops] free flops on [llength $leaves] leaves"

# Clock each SRAM pin from a leaf buffer of its own beside the pin, so that the
# SRAM sits at the depth of the flops
set index 0
foreach iterm $sram_pins {
    set box [$iterm getBBox]
    $iterm disconnect
    set net [new_clock_net clock_sram_${index}_net]
    set inst [add_buffer clock_sram_$index [$box xMin] [$box yMin] "" $net]
    $iterm connect $net
    lappend leaves [list [$inst findITerm A] [$box xMin] [$box yMin]]
    incr index
}

# Cluster the free leaves into regions
set regions [drive_groups [split_groups $leaves $region_limit $region_span] clock_region]
puts "cts: [llength $leaves] free leaves in [llength $regions] regions"

# Clone each lane clock gate, one copy for each compact group of its flops'
# leaves. A single gate at the end of its street drove a tree of three levels
# spread along the gap, so it saw the clock about 2 ns before the registers. A
# copy drives only a few leaf buffers beside it, and all copies share the gate's
# enable and test enable, so the gated function is unchanged.
set gate_regions {}
set gate_cells {}
set enable_limit 6
set enable_span [expr {300 * $dbu}]
set enable_buffer [$db findMaster sky130_fd_sc_hd__buf_8]
set test_enable_buffer [$db findMaster sky130_fd_sc_hd__buf_4]
foreach gate_iterm $gates {
    set gate [$gate_iterm getInst]
    set gated_net [[$gate findITerm GCLK] getNet]
    set gated_flops {}
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[$inst findITerm SCD] eq "NULL"} {
            error "cts: [$gate getName] drives [$inst getName], which is no flop"
        }
        lappend gated_flops [list $iterm {*}[cell_centre $inst]]
    }
    set gated_leaves [drive_groups [split_groups $gated_flops $leaf_limit $leaf_span] \
        clock_[regsub -all {[^A-Za-z0-9_]+} [$gated_net getName] _]_leaf]
    set groups [split_groups $gated_leaves $gate_region_limit $gate_region_span]
    set copy 0
    foreach members $groups {
        lassign [member_centre $members] x y
        if {$copy == 0} {
            set inst $gate
            set net $gated_net
        } else {
            set inst [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$copy"]
            set net [new_clock_net "[$gated_net getName]_$copy"]
            foreach pin {GATE SCE} {
                [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$inst findITerm GCLK] connect $net
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        connect_members $members $net
        lappend gate_regions [list [$inst findITerm CLK] $x $y]
        lappend gate_cells $inst
        incr copy
    }
    puts "cts: [$gate getName] drives [llength $gated_flops] flops on [llength $gated_leaves] leaves through $copy copies"

    # Buffer the enable and the test enable to each group of nearby copies. Repair
    # leaves the test enable alone, since case analysis holds scan_en at 0, so the
    # copies' SCE pins would otherwise share one unbuffered net along the gap.
    set copies [lmap inst [lrange $gate_cells [expr {[llength $gate_cells] - $copy}] end] { list $inst {*}[$inst getLocation] }]
    set enables [dict create GATE [[$gate findITerm GATE] getNet] SCE [[$gate findITerm SCE] getNet]]
    set index 0
    foreach members [split_groups $copies $enable_limit $enable_span] {
        lassign [member_centre $members] x y
        foreach pin {GATE SCE} name {enable test_enable} master [list $enable_buffer $test_enable_buffer] {
            set net [odb::dbNet_create $block "[$gate getName]_${name}_$index"]
            set inst [odb::dbInst_create $block $master "[$gate getName]_${name}_buffer_$index"]
            [$inst findITerm A] connect [dict get $enables $pin]
            [$inst findITerm X] connect $net
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach member $members {
                set iterm [[lindex $member 0] findITerm $pin]
                $iterm disconnect
                $iterm connect $net
            }
        }
        incr index
    }
}

# Cluster the region drivers into zones
set zones [drive_groups [split_groups [concat $regions $gate_regions] $zone_limit $zone_span] clock_zone $inverter]
set zone_cells [lmap zone $zones { [lindex $zone 0] getInst }]
puts "cts: [llength $regions] free regions and [llength $gate_regions] gated regions in [llength $zones] zones"

# Drive each zone within 2 mm from an express inverter beside the pin, a few express
# inverters from each branch buffer, and the branch buffers from one root buffer, so
# that the port drives a single input. Zones within 1.2 mm get a clkinv_8, which
# loads the branch buffer half as much and delays the near zones, which arrive early.
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_x [expr {[[$block getCoreArea] xMin] + 2 * $dbu}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_net [new_clock_net clock_root_net]
add_buffer clock_root $pin_x $pin_y $clock_net $root_net
set small_inverter [$db findMaster sky130_fd_sc_hd__clkinv_8]
set zones [lsort -integer -index 2 $zones]

# Spread the drivers beside the pin over columns CTS_DRIVER_SPREAD um apart, eight
# of them, each moved up to 40 um toward its zone's row. With every driver at one
# point, run n3's global route left 27 tracks of overflow on met4 in the core's west
# column beside the pin, and the detailed route refused its guides (DRT-0352). With
# 8 um (run h_pin) the overflow beside the pin was gone and the core_clk registers'
# latest arrival at ss on placement parasitics rose from 3.083 to 3.112 ns. 0 keeps
# the drivers at the pin.
set driver_spread 8
if {[info exists ::env(CTS_DRIVER_SPREAD)]} {
    set driver_spread $::env(CTS_DRIVER_SPREAD)
}
set driver_count 0
proc driver_point {toward_y} {
    set column [expr {$::driver_count % 8}]
    incr ::driver_count
    if {!$::driver_spread} {
        return [list $::pin_x $::pin_y]
    }
    set shift [expr {max(-40 * $::dbu, min(40 * $::dbu, $toward_y - $::pin_y))}]
    return [list [expr {$::pin_x + $column * $::driver_spread * $::dbu}] [expr {$::pin_y + $shift}]]
}

# Separate the zones past 2 mm, whose express wires are repeated halfway. Unrepeated,
# the longest reached their zones with 0.7 to 2.0 ns of slew on global-route wires,
# which the placement estimate put at under 0.8 ns.
set repeat_length [expr {2000 * $dbu}]
set near_zones {}
set far_zones {}
foreach zone $zones {
    lassign $zone zone_input zone_x zone_y
    if {abs($zone_x - $pin_x) + abs($zone_y - $pin_y) > $repeat_length} {
        lappend far_zones $zone
    } else {
        lappend near_zones $zone
    }
}

# Branch the near zones
set index 0
set branches [expr {([llength $near_zones] + $branch_limit - 1) / $branch_limit}]
for {set branch 0} {$branch < $branches} {incr branch} {
    set branch_net [new_clock_net clock_branch_${branch}_net]
    add_buffer clock_branch_$branch {*}[driver_point $pin_y] $root_net $branch_net
    foreach zone [lrange $near_zones [expr {$branch * $branch_limit}] [expr {($branch + 1) * $branch_limit - 1}]] {
        set net [new_clock_net clock_express_${index}_net]
        lassign $zone zone_input zone_x zone_y
        set length [expr {abs($zone_x - $pin_x) + abs($zone_y - $pin_y)}]
        add_buffer clock_express_$index {*}[driver_point $zone_y] $branch_net $net \
            [expr {$length > 1200 * $dbu ? $inverter : $small_inverter}]
        $zone_input connect $net
        puts [format "cts: express %d runs %.0f um to its zone" $index [expr {$length / double($dbu)}]]
        incr index
    }
}

# Drive each far zone from a clkbuf_16 on the root net and a clkinv_16 repeater
# halfway, east along the gap first. The second half is the one that detours: on
# m4's global route the repeated wires to the far zones in the gap left it for the
# core's south edge, with up to 3.2 mm of route for 1.4 mm of span, and the latest
# registers (3.750 ns at ss) hung on one of them. The inverter drives that load at
# 0.67 ns/pF against a clkbuf_16's 1.04. The clkbuf_16 keeps the edge without a
# branch buffer and loads the root a fifth as much as an inverter would. The root's
# 26 loads still cost every path 0.13 ns (0.494 against 0.366 ns at ss), and a root
# of its own for each ten far zones left 50 tracks of overflow beside the pin.
foreach zone $far_zones {
    set net [new_clock_net clock_express_${index}_net]
    lassign $zone zone_input zone_x zone_y
    set length [expr {abs($zone_x - $pin_x) + abs($zone_y - $pin_y)}]
    add_buffer clock_express_$index {*}[driver_point $zone_y] $root_net $net
    set repeated [new_clock_net clock_express_${index}_repeated_net]
    set run [expr {min($length / 2, abs($zone_x - $pin_x))}]
    add_buffer clock_express_${index}_repeater [expr {$pin_x + ($zone_x > $pin_x ? $run : -$run)}] \
        [expr {$pin_y + ($zone_y > $pin_y ? 1 : -1) * ($length / 2 - $run)}] $net $repeated $inverter
    $zone_input connect $repeated
    puts [format "cts: express %d runs %.0f um to its zone, repeated" $index [expr {$length / double($dbu)}]]
    incr index
}
puts "cts: [llength $near_zones] zones on $branches branches, [llength $far_zones] far zones on the root"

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
    set net $next
}
foreach iterm $register_flops {
    $iterm disconnect
    $iterm connect $net
}
set register_root [$net getName]
puts [format "cts: reg_clk drives %d flops through %d buffers over %.0f um" \
    [llength $register_flops] $stages [expr {$distance / double($dbu)}]]

# The reg_clk trunk and the express wires keep the default rule. With a rule on all
# 41 express wires, global route kept overflow around the pin and dropped the rules
# one net at a time; the trunk's double-width rule, which global route also dropped,
# is no longer given, for the open net and the stop that groute.tcl tells of.

# Legalize the tree
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
detailed_placement

# Build the reg_clk tree below its trunk
set start [clock seconds]
clock_tree_synthesis -clk_nets $register_root -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -repair_clock_nets
puts "cts: reg_clk tree built in [expr {[clock seconds] - $start}] s"

# Estimate clock wires on met3 and met4 from here on. The router takes clocks from
# met3 up and finds few free met5 tracks, and met5's low resistance hid up to 0.5 ns
# of delay on long tap nets that r1 routed on met3.
set_wire_rc -clock -layers {met3 met4}
set_wire_rc -corner ff -clock -layers {met3 met4}

# Drop the root buffer that the tree builder puts behind the reg_clk trunk, which
# repeats the trunk's last buffer
set net [$block findNet $register_root]
set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $loads] == 1 && [string match clkbuf_0_* [[[lindex $loads 0] getInst] getName]]} {
    set root [[lindex $loads 0] getInst]
    set below [[$root findITerm X] getNet]
    foreach iterm [$below getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $below
    puts "cts: removed the reg_clk root buffer"
}
detailed_placement

# Repair the slew and capacitance that placement left on data nets, and on the
# enables of the cloned lane clock gates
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
    regexp {__clkbuf_|__clkinv_|__sdlclkp_} [[$inst getMaster] getName]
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
            set new_net [new_clock_net clock_port_[incr ::balance_count]_net]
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
        if {[llength $entries] > 1 && [string match *__clkbuf_* [[$driver getMaster] getName]]} {
            set feed [new_clock_net clock_port_[incr ::balance_count]_net]
            add_buffer [regsub {_net$} [$feed getName] ""] {*}[centre [concat {*}[lmap entry $entries { lindex $entry 1 }]]] \
                [[$driver findITerm A] getNet] $feed
        }
        foreach entry $entries {
            lassign $entry target iterms offset expected
            set new_net [new_clock_net clock_port_[incr ::balance_count]_net]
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
                set output [[output_of $inst] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } elseif {![[$inst getMaster] isBlock]} {
                lappend found "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

# Delay each zone whose registers arrive, on average, more than limit ahead of the
# latest zone at ss, by a buffer in front of its inverter, unless its latest
# register would then pass the latest of all. The express wires set the zones
# apart: those near the pin arrived up to 1.0 ns before the far ones, which left
# their lane clock gates early against the mean.
proc balance_zones {limit round} {
    set latencies [register_latencies]
    set arrivals [dict create]
    foreach zone $::zone_cells {
        set net [[output_of $zone] getNet]
        set times [lmap pin [tree_registers $net] { expr {[dict exists $latencies $pin] ? [dict get $latencies $pin ss] : [continue]} }]
        if {[llength $times]} {
            dict set arrivals $zone [list [mean $times] [tcl::mathfunc::max {*}$times]]
        }
    }
    set latest [tcl::mathfunc::max {*}[lmap {zone times} $arrivals { lindex $times 0 }]]
    set last [tcl::mathfunc::max {*}[lmap {zone times} $arrivals { lindex $times 1 }]]
    set delayed 0
    dict for {zone times} $arrivals {
        lassign $times average slowest
        if {$average >= $latest - $limit || $slowest + $::buffer_delay > $last - 0.05e-9} {
            continue
        }
        set input [$zone findITerm A]
        set net [$input getNet]
        set below [new_clock_net [$zone getName]_delayed_${round}_net]
        $input disconnect
        $input connect $below
        add_buffer [$zone getName]_delay_$round {*}[$zone getLocation] $net $below
        incr delayed
    }
    puts [format "cts: zones arrive %.3f to %.3f ns at ss on average, registers up to %.3f ns, %d delayed" \
        [expr {[tcl::mathfunc::min {*}[lmap {zone times} $arrivals { lindex $times 0 }]] * 1e9}] \
        [expr {$latest * 1e9}] [expr {$last * 1e9}] $delayed]
    return $delayed
}

# Split slow clock nets until every clock pin is under 100 ps at tt, in at most
# three rounds. The routed leaves along the read channels came out up to 1.4 times
# slower than this estimate, against the 150 ps limit.
proc split_slow_clock_nets {} {
    for {set round 1} {$round <= 3} {incr round} {
        set count [split_slow_nets 0.10e-9]
        puts "cts: slew round $round split $count clock nets"
        if {$count == 0} {
            break
        }
        estimate_parasitics -placement
    }
}
split_slow_clock_nets

# Delay the zones that run more than 0.3 ns ahead of the latest, in at most four rounds
for {set round 1} {$round <= 4} {incr round} {
    if {[balance_zones 0.30e-9 $round] == 0} {
        break
    }
    estimate_parasitics -placement
}
report_port_skew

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

# Split again the nets that the port balancing slowed
split_slow_clock_nets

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
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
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

# Setup of each lane clock gate's enable against its own clock pin, and how far
# ahead of the mean register arrival the gates see the clock at ss
set gate_pins [get_pins -hierarchical *u_clock_gate/u_gate*/CLK]
report_checks -path_delay max -scenes ss -to [get_pins -hierarchical *u_clock_gate/u_gate*/GATE] \
    -format end -endpoint_path_count 1 -group_path_count [llength $gate_pins]
set average [mean [dict get [latencies] {core_clk ss register}]]
set ahead [lsort -real [lmap pin $gate_pins { expr {$average - [latency_ss $pin] * 1e9} }]]
puts [format "cts: %d lane clock gate pins see the clock %.3f to %.3f ns ahead of the mean register arrival at ss" \
    [llength $ahead] [lindex $ahead 0] [lindex $ahead end]]

set worst [lindex [lsort -real [dict get [latencies] {core_clk ss register}]] end]
if {$worst > 3.5} {
    puts [format "cts: insertion delay %.3f ns at ss is over the 3.5 ns limit" $worst]
}
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] cells added in [expr {[clock seconds] - $stage_start}] s"

write_stage 4_cts
