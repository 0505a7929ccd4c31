# B-step netlist edit from spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Geometry
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc um {value} {
    format %.1f [expr {$value / double($::dbu)}]
}

# Logic function of a cell's output pin from the Liberty, as a Tcl expression over
# the array v of input values, or "" for a register or latch output
set functions [dict create]
proc pin_function {master pin} {
    set key $master/$pin
    if {![dict exists $::functions $key]} {
        set port [lindex [get_lib_pins -quiet */$master/$pin] 0]
        set text ""
        if {$port ne ""} {
            set text [$port function]
        }
        set inputs [lmap mterm [[$::db findMaster $master] getMTerms] {
            expr {[$mterm getIoType] eq "INPUT" ? [$mterm getName] : [continue]}
        }]
        set names [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $text]
        set expression ""
        if {$text ne "" && [llength [lmap name $names { expr {$name in $inputs ? [continue] : $name} }]] == 0} {
            if {![regexp {^[A-Za-z0-9_!*+^() ]+$} $text]} {
                error "b_edit: cannot read the function $text of $key"
            }
            regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$v(&)} expression
            set expression [string map {* && + ||} $expression]
        }
        dict set ::functions $key $expression
    }
    return [dict get $::functions $key]
}

# Value of a net with some nets set, through the combinational cells that drive it.
# A register, latch or port that is not set stops the evaluation with an error.
proc net_value {net} {
    if {[dict exists $::values $net]} {
        return [dict get $::values $net]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        error "leaf [$net getName]"
    }
    set inst [$driver getInst]
    set expression [pin_function [[$inst getMaster] getName] [[$driver getMTerm] getName]]
    if {$expression eq ""} {
        error "leaf [$net getName]"
    }
    array set v {}
    foreach name [lsort -unique [regexp -all -inline {\(([A-Za-z0-9_]+)\)} $expression]] {
        if {[string match (* $name]} {
            continue
        }
        set input [[$inst findITerm $name] getNet]
        if {$input eq "NULL"} {
            error "unconnected [$inst getName]/$name"
        }
        set v($name) [net_value $input]
    }
    set value [expr $expression]
    dict set ::values $net $value
    return $value
}

# Truth table of a net over the given nets, or "" where other nets decide it
proc truth_table {net inputs} {
    set table {}
    set count [llength $inputs]
    for {set row 0} {$row < (1 << $count)} {incr row} {
        set ::values [dict create]
        set index 0
        foreach input $inputs {
            dict set ::values $input [expr {($row >> ($count - 1 - $index)) & 1}]
            incr index
        }
        if {[catch {net_value $net} value]} {
            return ""
        }
        lappend table $value
    }
    return $table
}

# Trace a net back through buffers and inverters, and through clock gates if asked,
# to a port. Returns the port, or the cell where the trace stops, the number of
# inversions and the number of clock gates on the way.
proc trace_back {net {through_gates 0}} {
    set inversions 0
    set gates 0
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            if {[llength $ports] == 1 && [[lindex $ports 0] getIoType] eq "INPUT"} {
                return [list [[lindex $ports 0] getName] $inversions $gates]
            }
            return [list "" $inversions $gates]
        }
        set inst [$driver getInst]
        set pin [[$driver getMTerm] getName]
        if {$through_gates && $pin eq "GCLK"} {
            incr gates
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set expression [pin_function [[$inst getMaster] getName] $pin]
        if {$expression eq {$v(A)}} {
        } elseif {$expression eq {!$v(A)}} {
            incr inversions
        } else {
            return [list [$inst getName] $inversions $gates]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Find a net by its name without escapes
proc find_net {name} {
    foreach net [$::block getNets] {
        if {[string map {\\ {}} [$net getName]] eq $name} {
            return $net
        }
    }
    error "b_edit: no net $name"
}
proc find_inst {pattern} {
    set found [lmap inst [$::block getInsts] {
        expr {[regexp $pattern [string map {\\ {}} [$inst getName]]] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        error "b_edit: [llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "b_edit: [$inst getName]/$pin is not connected"
    }
    return $net
}

# Find the spare groups and the cells in each that still have every input tied
set spares [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_(flop|nand|nor|mux|inv)_[0-9]+$} [$inst getName] -> group kind]} {
        continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
                set tied 0
            }
        }
    }
    if {$tied} {
        dict lappend spares $kind $inst
    }
}
dict for {kind insts} $spares {
    puts "b_edit: [llength $insts] free spare ${kind}s"
}

# Find the held met1 and met2 shapes over each free spare cell's signal pins. The
# A step routed other nets across the spare cells, whose outputs were open, and the
# B step's router must reach each pin through a via inside its li1 without moving
# any of those wires. The tie nets are left out, since the route takes their
# metal away beside every pin that changes nets.
set tech [$db getTech]
set access_layers {met1 met2}
set spacing [expr {[[$tech findLayer met1] getSpacing] - 1}]
set pitch 5000
set spare_pins {}
set pin_bins [dict create]
dict for {kind insts} $spares {
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
                continue
            }
            set rects {}
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer rect
                if {[$layer getName] eq "li1"} {
                    lappend rects [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
            set index [llength $spare_pins]
            set reach [list [tcl::mathfunc::min {*}[lmap r $rects { lindex $r 0 }]] \
                [tcl::mathfunc::min {*}[lmap r $rects { lindex $r 1 }]] \
                [tcl::mathfunc::max {*}[lmap r $rects { lindex $r 2 }]] \
                [tcl::mathfunc::max {*}[lmap r $rects { lindex $r 3 }]]]
            set reach [lmap value $reach sign {-1 -1 1 1} { expr {$value + $sign * 500} }]
            lappend spare_pins [list [$inst getName] [[$iterm getMTerm] getName] $rects $reach]
            for {set x [expr {[lindex $reach 0] / $pitch}]} {$x <= [lindex $reach 2] / $pitch} {incr x} {
                for {set y [expr {[lindex $reach 1] / $pitch}]} {$y <= [lindex $reach 3] / $pitch} {incr y} {
                    dict lappend pin_bins $x,$y $index
                }
            }
        }
    }
}
set blockers [dict create]
proc note_blocker {layer box} {
    lassign $box x0 y0 x1 y1
    for {set x [expr {$x0 / $::pitch}]} {$x <= $x1 / $::pitch} {incr x} {
        for {set y [expr {$y0 / $::pitch}]} {$y <= $y1 / $::pitch} {incr y} {
            if {![dict exists $::pin_bins $x,$y]} {
                continue
            }
            foreach index [dict get $::pin_bins $x,$y] {
                lassign [lindex $::spare_pins $index 3] rx0 ry0 rx1 ry1
                if {$x0 < $rx1 && $rx0 < $x1 && $y0 < $ry1 && $ry0 < $y1} {
                    dict lappend ::blockers $index [list $layer {*}$box]
                }
            }
        }
    }
}
proc note_via {via x y} {
    foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $::access_layers} {
            note_blocker $layer [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
    }
}
set scan_start [clock milliseconds]
set scanned 0
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                note_via $via {*}[$box getViaXY]
            } elseif {[[$box getTechLayer] getName] in $access_layers} {
                note_blocker [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr scanned
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set item [$shape cget -shape]
            if {[$item isVia]} {
                set via [$item getTechVia]
                if {$via eq "NULL"} {
                    set via [$item getVia]
                }
                note_via $via {*}[$item getViaXY]
            } elseif {[[$item getTechLayer] getName] in $access_layers} {
                note_blocker [[$item getTechLayer] getName] [list [$item xMin] [$item yMin] [$item xMax] [$item yMax]]
            }
        }
    }
}
puts "b_edit: held met1 and met2 over [llength $spare_pins] spare pins read from the wires of $scanned nets in [expr {([clock milliseconds] - $scan_start) / 1000}] s"

# Score each free spare cell by how much of its pins' access the held wires take:
# per pin, the share of via sites inside its li1 where an li1 via's met1 is not
# clear, and half the share where a met1 via on top is not clear. The sites lie on
# the tracks and at both ends and the middle of the li1, since the router took a
# via at the end of a small pin whose track site was clear (spare_98_nand_0/A on
# r14's ECO database).
proc clear_of {index layer box} {
    if {![dict exists $::blockers $index]} {
        return 1
    }
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $::spacing}]
    set y0 [expr {$y0 - $::spacing}]
    set x1 [expr {$x1 + $::spacing}]
    set y1 [expr {$y1 + $::spacing}]
    foreach blocker [dict get $::blockers $index] {
        lassign $blocker other bx0 by0 bx1 by1
        if {$other eq $layer && $bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} {
            return 0
        }
    }
    return 1
}
proc pad {x y half_x half_y} {
    list [expr {$x - $half_x}] [expr {$y - $half_y}] [expr {$x + $half_x}] [expr {$y + $half_y}]
}
proc track_points {low high offset step} {
    if {$low > $high} {
        return {}
    }
    set points [list $low [expr {($low + $high) / 2}] $high]
    for {set value [expr {$offset + (($low - $offset + $step - 1) / $step) * $step}]} {$value <= $high} {incr value $step} {
        lappend points $value
    }
    return $points
}
proc pin_score {index} {
    set sites 0
    set contacts 0
    set vias 0
    foreach rect [lindex $::spare_pins $index 2] {
        lassign $rect x0 y0 x1 y1
        set xs [lsort -integer -unique [concat [track_points [expr {$x0 + 85}] [expr {$x1 - 85}] 170 340] \
            [track_points [expr {$x0 + 85}] [expr {$x1 - 85}] 230 460]]]
        set ys [lsort -integer -unique [track_points [expr {$y0 + 85}] [expr {$y1 - 85}] 170 340]]
        foreach x $xs {
            foreach y $ys {
                incr sites
                if {![clear_of $index met1 [pad $x $y 145 115]] && ![clear_of $index met1 [pad $x $y 115 145]]} {
                    incr contacts
                }
                if {!([clear_of $index met1 [pad $x $y 160 130]] && [clear_of $index met2 [pad $x $y 130 160]]) \
                    && !([clear_of $index met1 [pad $x $y 130 160]] && [clear_of $index met2 [pad $x $y 160 130]])} {
                    incr vias
                }
            }
        }
    }
    if {!$sites} {
        return 1.0
    }
    expr {($contacts + 0.5 * $vias) / double($sites)}
}
set scores [dict create]
set blocked_pins [dict create]
for {set index 0} {$index < [llength $spare_pins]} {incr index} {
    lassign [lindex $spare_pins $index] name pin
    if {[dict exists $blockers $index]} {
        dict set blockers $index [lsort -unique [dict get $blockers $index]]
    }
    set score [pin_score $index]
    if {![dict exists $scores $name]} {
        dict set scores $name 0.0
    }
    dict set scores $name [expr {[dict get $scores $name] + $score}]
    if {$score > 0} {
        dict lappend blocked_pins $name [format %s:%.2f $pin $score]
    }
}
set clear [llength [lmap {name score} $scores { expr {$score == 0 ? $name : [continue]} }]]
puts "b_edit: $clear of [dict size $scores] free spare cells have every pin clear of held met1 and met2"
proc access_score {inst} {
    dict get $::scores [$inst getName]
}

# Take a free spare of a kind near a point for a change. Each pin's score counts as
# 100 um more wire, among the spares within 100 um or else the eight nearest.
set used [dict create]
proc take_spare {change kind point} {
    set ranked [lsort -integer -index 1 [lmap inst [dict get $::spares $kind] {
        list $inst [distance [centre $inst] $point]
    }]]
    if {![llength $ranked]} {
        error "b_edit: no free spare $kind left"
    }
    set near [lmap entry $ranked { expr {[lindex $entry 1] <= 100 * $::dbu ? $entry : [continue]} }]
    if {[llength $near] < 8} {
        set near [lrange $ranked 0 7]
    }
    set near [lsort -real -index 2 [lmap entry $near {
        linsert $entry end [expr {[lindex $entry 1] + 100 * $::dbu * [access_score [lindex $entry 0]]}]
    }]]
    lassign [lindex $near 0] best gap
    set nearest [lindex $ranked 0 0]
    if {$best ne $nearest} {
        puts [format "b_edit: %s: %s taken, %s um away and scored %.2f, for %s, scored %.2f" $change [$best getName] \
            [um $gap] [access_score $best] [$nearest getName] [access_score $nearest]]
    }
    if {[dict exists $::blocked_pins [$best getName]]} {
        puts "b_edit: $change: [$best getName] has pins under held wires: [dict get $::blocked_pins [$best getName]]"
    }
    dict set ::spares $kind [lsearch -all -inline -exact -not [dict get $::spares $kind] $best]
    dict lappend ::used $change $best
    return $best
}

# Move an input pin to a net. Spare cells and their tie nets are dont_touch, which
# refuses any new connection, so that is lifted here and set again at the end.
set untouched {}
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    foreach object [list $inst $old $net] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend ::untouched $object
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Wire a spare cell: inputs from nets, output onto a new net of the given name
proc wire_spare {change inst inputs name} {
    foreach {pin net} $inputs {
        join_pin $inst $pin $net
    }
    if {[$::block findNet $name] ne "NULL"} {
        error "b_edit: net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    $output connect $net
    puts "b_edit: $change: [$inst getName] [[$inst getMaster] getName] at ([um [lindex [centre $inst] 0]], [um [lindex [centre $inst] 1]]) drives $name"
    return $net
}
proc spare_gate {change kind point inputs name} {
    wire_spare $change [take_spare $change $kind $point] $inputs $name
}

# Shortest chain of an even number of free spare inverters from one point to
# another in hops of at most hop, as the inverters' places in order, or an empty
# list
proc relay_search {from to hop} {
    # Search nodes by inverter count parity, so that the chain keeps the polarity.
    # Each inverter costs its access score as in take_spare.
    set nodes [list $from]
    set penalties [list 0]
    foreach inst [dict get $::spares inv] {
        lappend nodes [centre $inst]
        lappend penalties [expr {100 * $::dbu * [access_score $inst]}]
    }
    lappend nodes $to
    lappend penalties 0
    set target [expr {[llength $nodes] - 1}]
    set cost [dict create [list 0 0] 0]
    set previous [dict create]
    set open [list [list 0 0 0]]
    set done [dict create]
    while {[llength $open]} {
        set open [lsort -real -index 0 $open]
        lassign [lindex $open 0] length node parity
        set open [lrange $open 1 end]
        if {[dict exists $done [list $node $parity]]} {
            continue
        }
        dict set done [list $node $parity] 1
        if {$node == $target && $parity == 0} {
            break
        }
        if {$node == $target} {
            continue
        }
        set point [lindex $nodes $node]
        for {set next 1} {$next <= $target} {incr next} {
            set gap [distance $point [lindex $nodes $next]]
            if {$gap > $hop} {
                continue
            }
            set next_parity [expr {$next == $target ? $parity : 1 - $parity}]
            set key [list $next $next_parity]
            set next_length [expr {$length + $gap + [lindex $penalties $next]}]
            if {![dict exists $cost $key] || $next_length < [dict get $cost $key]} {
                dict set cost $key $next_length
                dict set previous $key [list $node $parity]
                lappend open [list $next_length $next $next_parity]
            }
        }
    }
    if {![dict exists $done [list $target 0]]} {
        return {}
    }

    # The chain from the source. One that passes an inverter twice, to mend its
    # parity, is refused.
    set chain {}
    set key [dict get $previous [list $target 0]]
    while {[lindex $key 0] != 0} {
        set chain [linsert $chain 0 [lindex $nodes [lindex $key 0]]]
        set key [dict get $previous $key]
    }
    if {[llength [lsort -unique $chain]] != [llength $chain]} {
        return {}
    }
    return $chain
}

# Shortest chain of spare groups from one point to another in hops of at most
# hop, each group passed through both of its free inverters, as the inverters'
# places in order, or an empty list. A pair keeps the polarity at every group, so
# the chain needs no parity search.
proc relay_pair_search {from to hop} {
    set groups [dict create]
    foreach inst [dict get $::spares inv] {
        if {[regexp {^(spare_\d+)_inv_\d+$} [$inst getName] -> group]} {
            dict lappend groups $group $inst
        }
    }
    set nodes [list $from]
    set pairs [list {}]
    set penalties [list 0]
    foreach group [lsort [dict keys $groups]] {
        set insts [dict get $groups $group]
        if {[llength $insts] < 2} {
            continue
        }
        set pair [lrange [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] 0 1]
        lappend nodes [centre [lindex $pair 0]]
        lappend pairs [lmap inst $pair { centre $inst }]
        lappend penalties [expr {100 * $::dbu * ([access_score [lindex $pair 0]] + [access_score [lindex $pair 1]])}]
    }
    lappend nodes $to
    lappend pairs {}
    lappend penalties 0
    set target [expr {[llength $nodes] - 1}]
    set cost [dict create 0 0]
    set previous [dict create]
    set open [list [list 0 0]]
    set done [dict create]
    while {[llength $open]} {
        set open [lsort -real -index 0 $open]
        lassign [lindex $open 0] length node
        set open [lrange $open 1 end]
        if {[dict exists $done $node]} {
            continue
        }
        dict set done $node 1
        if {$node == $target} {
            break
        }
        set point [lindex $nodes $node]
        for {set next 1} {$next <= $target} {incr next} {
            set gap [distance $point [lindex $nodes $next]]
            if {$gap > $hop} {
                continue
            }
            set next_length [expr {$length + $gap + [lindex $penalties $next]}]
            if {![dict exists $cost $next] || $next_length < [dict get $cost $next]} {
                dict set cost $next $next_length
                dict set previous $next $node
                lappend open [list $next_length $next]
            }
        }
    }
    if {![dict exists $done $target]} {
        return {}
    }
    set chain {}
    set node [dict get $previous $target]
    while {$node != 0} {
        set chain [concat [lindex $pairs $node] $chain]
        set node [dict get $previous $node]
    }
    return $chain
}

# Carry a net over a long way through an even number of spare inverters, each
# hop at most 200 um where the spares allow it, else 250 or 300 um. Where no
# chain of single inverters keeps the polarity, each group on the way is passed
# through both of its inverters. A spare cell of
# size 1 drives little more within the 0.75 ns slew limit: with 300 um hops, run
# r16's B sign-off read up to 0.944 ns at ss on the routed hops. The chain is the
# shortest in wire over the free inverters.
proc relay {change net from to name} {
    foreach hop_um {200 250 300} {
        set hop [expr {$hop_um * $::dbu}]
        if {[distance $from $to] <= $hop} {
            return $net
        }
        set chain [relay_search $from $to $hop]
        if {[llength $chain]} {
            break
        }
        set chain [relay_pair_search $from $to $hop]
        if {[llength $chain]} {
            puts "b_edit: $change: $name relayed through pairs of inverters"
            break
        }
    }
    if {![llength $chain]} {
        error "b_edit: no chain of spare inverters for $name, each used once"
    }
    puts "b_edit: $change: $name relayed in hops of at most $hop_um um"
    set index 0
    foreach point $chain {
        set net [spare_gate $change inv $point [list A $net] ${name}_relay_[incr index]]
    }
    return $net
}

# Pick a clock leaf for a new flop: the clock net of the nearest flop whose clock
# comes from core_clk through buffers alone, never through a clock gate
proc ungated_leaf {point} {
    set best ""
    foreach inst [$::block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [string match spare_* [$inst getName]] || [$clock getNet] eq "NULL"} {
            continue
        }
        set gap [distance [centre $inst] $point]
        if {$gap > 200 * $::dbu || ($best ne "" && $gap >= $best_gap)} {
            continue
        }
        lassign [trace_back [$clock getNet]] root inversions
        if {$root eq "core_clk" && $inversions % 2 == 0} {
            set best [$clock getNet]
            set best_gap $gap
            set best_sink $inst
        }
    }
    if {$best eq ""} {
        error "b_edit: no ungated core_clk leaf within 200 um"
    }
    set sinks [llength [lmap iterm [$best getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
    puts "b_edit: clock leaf [$best getName] of $sinks sinks, driven by [[[$best getFirstOutput] getInst] getName], beside [$best_sink getName]"
    return $best
}

# Splice a new flop into a core chain where it adds the least wire: between a flop
# whose Q drives the next flop's SCD directly, both on ungated core_clk leaves
proc splice_scan {change flop} {
    set point [centre $flop]
    set best ""
    foreach inst [$::block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} {
            continue
        }
        if {[distance [centre $inst] $point] > 200 * $::dbu} {
            continue
        }
        set q [$inst findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$q getNet] getITerms] {
            if {[[$iterm getMTerm] getName] ne "SCD"} {
                continue
            }
            set next [$iterm getInst]
            set cost [expr {[distance [centre $inst] $point] + [distance $point [centre $next]] \
                - [distance [centre $inst] [centre $next]]}]
            if {$best ne "" && $cost >= $best_cost} {
                continue
            }
            set roots [lmap member [list $inst $next] { lindex [trace_back [pin_net $member CLK]] 0 }]
            if {$roots eq {core_clk core_clk}} {
                set best [list $inst $next]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "b_edit: no core chain link within 200 um of [$flop getName]"
    }
    lassign $best previous next
    set enable [pin_net $previous SCE]
    if {[lindex [trace_back $enable] 0] ne "scan_en"} {
        error "b_edit: the scan enable of [$previous getName] does not come from scan_en"
    }
    join_pin $flop SCD [pin_net $previous Q]
    join_pin $next SCD [pin_net $flop Q]
    join_pin $flop SCE $enable
    puts "b_edit: $change: [$flop getName] spliced into the chain between [$previous getName] and [$next getName], SCE on [$enable getName]"
}

# Find the hub's final OR and its spare input, tied off in the A step
set hub_or [find_inst {^u_stall_hub/u_stall_or$}]
set spare_input [pin_net $hub_or B]
set tie [$spare_input getFirstOutput]
if {$tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    error "b_edit: [$hub_or getName]/B is not tied"
}
set stall_banks [pin_net $hub_or A]
set hub [centre $hub_or]

# Find release_d1, the rast_release port register beside the hub, and the pin's net
set release_d1 [find_inst {^u_stall_hub/release_d1}]
set release [pin_net $release_d1 D]
set release_d1_net [pin_net $release_d1 Q]
lassign [trace_back $release] root inversions
if {$root ne "rast_release" || $inversions % 2} {
    error "b_edit: [$release_d1 getName]/D is not rast_release"
}

# Find the spare register's bits 0 and 7, and stack_fill
set spare_bit0 [find_inst {^u_regs/spare\[0\]}]
set spare_bit7 [find_inst {^u_regs/spare\[7\]}]
set spare0 [pin_net $spare_bit0 Q]
set bit7 [pin_net $spare_bit7 Q]
set stack_flop [find_inst {^u_decode/stack_fill}]
set stack_fill [pin_net $stack_flop Q]

# Check the clock domains: every register that a change reads or writes is on
# core_clk, so that no change needs a synchronizer
foreach flop [list $spare_bit0 $spare_bit7 $stack_flop $release_d1] {
    lassign [trace_back [pin_net $flop CLK] 1] root inversions gates
    puts "b_edit: [$flop getName] is clocked from $root through [[pin_net $flop CLK] getName], $gates clock gates"
    if {$root ne "core_clk" || $inversions % 2} {
        error "b_edit: [$flop getName] is not clocked by the rising edge of core_clk"
    }
}

# Find write_spare in bit 7's hold mux: the net that, with bit 7 and host_wdata[7],
# alone decides bit 7's next value, as a write (D = wdata) or a hold (D = bit 7)
set wdata7 [find_net {host_wdata[7]}]
set next7 [pin_net $spare_bit7 D]
set write_spare ""
set pending [list $next7]
set seen [dict create $next7 1]
while {[llength $pending] && $write_spare eq ""} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set table [truth_table $next7 [list $net $bit7 $wdata7]]
    if {$net in [list $bit7 $wdata7]} {
        set table ""
    }
    if {$table eq {0 0 1 1 0 1 0 1}} {
        set write_spare $net
        set write_polarity 1
    } elseif {$table eq {0 1 0 1 0 0 1 1}} {
        set write_spare $net
        set write_polarity 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [pin_function [[[$driver getInst] getMaster] getName] [[$driver getMTerm] getName]] eq ""} {
        continue
    }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![dict exists $seen [$iterm getNet]]} {
            dict set seen [$iterm getNet] 1
            lappend pending [$iterm getNet]
        }
    }
}
if {$write_spare eq ""} {
    error "b_edit: no write_spare net found in the hold mux of [$spare_bit7 getName]"
}
set write_found $write_spare
puts "b_edit: write_spare is [expr {$write_polarity ? "" : "the inverse of "}][$write_spare getName], driven by [[[$write_spare getFirstOutput] getInst] getName]"

# Change 1: release_d2 from a spare flop beside release_d1, on an ungated leaf and
# in a core chain
set release_d2 [take_spare change1 flop [centre $release_d1]]
set release_d2_net [odb::dbNet_create $block release_d2]
[$release_d2 findITerm Q] connect $release_d2_net
join_pin $release_d2 D $release_d1_net
join_pin $release_d2 CLK [ungated_leaf [centre $release_d2]]
splice_scan change1 $release_d2
puts "b_edit: change1: [$release_d2 getName] at ([um [lindex [centre $release_d2] 0]], [um [lindex [centre $release_d2] 1]]) is release_d2"

# Change 1: spare[0] & (rast_release | release_d1 | release_d2) into the hub's
# spare input. rast_release arrives last, so it passes only two NAND2 of the
# group beside the hub, and a MUX2 stands in for the OR of the two registers.
set strobe_gate [take_spare change1 nand $hub]
set stall_gate [take_spare change1 nand [centre $strobe_gate]]
set spare0_hub [relay change1 $spare0 [centre $spare_bit0] $hub spare0]
set release_held [spare_gate change1 mux $hub [list A0 $release_d2_net A1 $release_d1_net S $release_d1_net] release_held]
set release_held_n [spare_gate change1 nand $hub [list A $spare0_hub B $release_held] release_held_n]
set release_strobe_n [wire_spare change1 $strobe_gate [list A $spare0_hub B $release] release_strobe_n]
set release_stall [wire_spare change1 $stall_gate [list A $release_held_n B $release_strobe_n] release_stall]
join_pin $hub_or B $release_stall

# Change 2: bit 7 <= stack_fill | (bit 7 & ~(write_spare & wdata[7]))
set register [centre $spare_bit7]
if {!$write_polarity} {
    set write_spare [spare_gate change2 inv $register [list A $write_spare] spare7_write]
}
set stack_fill_local [relay change2 $stack_fill [centre $stack_flop] $register stack_fill]
set clear_n [spare_gate change2 nand $register [list A $write_spare B $wdata7] spare7_clear_n]
set hold_n [spare_gate change2 nand $register [list A $bit7 B $clear_n] spare7_hold_n]
set next [spare_gate change2 mux $register [list A0 $bit7 A1 $stack_fill_local S $hold_n] spare7_next]
join_pin $spare_bit7 D $next

# Check each change's logic over its inputs, every combination
set stall_table [truth_table [pin_net $hub_or X] [list $stall_banks $spare0 $release $release_d1_net $release_d2_net]]
set expected {}
foreach banks {0 1} {
    foreach bit0 {0 1} {
        foreach strobe {0 1} {
            foreach d1 {0 1} {
                foreach d2 {0 1} {
                    lappend expected [expr {$banks | ($bit0 & ($strobe | $d1 | $d2))}]
                }
            }
        }
    }
}
if {$stall_table ne $expected} {
    error "b_edit: change1 gives the stall $stall_table, expected $expected"
}
set flag_table [truth_table $next [list $stack_fill $bit7 $write_found $wdata7]]
set expected {}
foreach fill {0 1} {
    foreach bit {0 1} {
        foreach write {0 1} {
            foreach data {0 1} {
                if {$write_polarity} {
                    lappend expected [expr {$fill | ($bit & !($write & $data))}]
                } else {
                    lappend expected [expr {$fill | ($bit & !(!$write & $data))}]
                }
            }
        }
    }
}
if {$flag_table ne $expected} {
    error "b_edit: change2 gives bit 7 $flag_table, expected $expected"
}
puts "b_edit: both changes give their equations for every input combination"

# Count each change's spare cells, and refuse a change of 30 or more
set over 0
foreach change {change1 change2} {
    set insts [dict get $used $change]
    puts "b_edit: $change uses [llength $insts] spare cells: [lmap inst $insts { $inst getName }]"
    if {[llength $insts] >= 30} {
        incr over
    }
}
if {$over} {
    error "b_edit: a change uses 30 spare cells or more"
}

# Set dont_touch again where it was lifted
foreach object [lsort -unique $untouched] {
    $object setDoNotTouch 1
}
