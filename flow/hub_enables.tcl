# The stall's path to the lane clock-gate enables, for the timing stage
# (flow/timing.tcl sources it)
#
# Each lane's clock-gate enable, ~stall | clear, is one gate that global placement
# puts among its lane's cells, before the clock tree stage clones the lane clock
# gate beside each group of its flops and gives each group of copies an enable
# buffer. The stall then runs from the hub to that gate and from it to every enable
# buffer, wherever the copies lie, and a gate left far from the stall's driver
# makes the stall run past copies and back.
#
# Here each enable gate that lies over 100 um from the stall's driver of it moves
# beside that driver, the place that gives the shortest worst wire from the driver
# through the gate to every enable buffer (no path can be shorter than the straight
# one), at the size 4 of its function. The buffers between the gate and the enable
# buffers become buf_16 roots beside the gate, each driving the enable buffers of
# its share of the lane from west to east (one new root where there were none),
# and the diodes on their nets move beside their drivers. An input of the gate
# whose driver then lies over 100 um away takes a buf_4 beside that driver. The
# gate sits two rows from the driver on the side of its enable buffers and the
# roots in the rows beyond, so that their wires leave the driver's own rows to the
# stall's other nets: a gate on the driver's own spot is legalized beside the free
# map's allocation gate, which the stall reaches from the same net, and slows that
# path. The next check session judges the routed result.
#
# A gate within 100 um of the stall's driver takes no detour and is left as it is:
# moving the gates beside the hub loads the stall's first nets and slows the other
# stall endpoints.
#
# No cell is removed: the router's antenna repair crashes (a segmentation fault in
# its diode placement) on a database whose cell numbering has gaps.

# Size of each enable gate
set enable_gate_size 4

# Database units a micron
proc enable_dbu {} {
    [ord::get_db_block] getDbUnitsPerMicron
}

# A buffer that keeps its input's polarity
proc enable_is_buffer {inst} {
    regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]
}

proc enable_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc enable_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc enable_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The nets that carry the hub's stall through buffers alone
proc stall_nets {} {
    set hub [[ord::get_db_block] findInst u_stall_hub/u_stall_or]
    if {$hub eq "NULL"} {
        error "hub_enables: no u_stall_hub/u_stall_or"
    }
    set nets [dict create]
    set queue [list [[enable_output $hub] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $nets [$net getName]]} {
            continue
        }
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [enable_is_buffer $inst]} {
                set output [enable_output $inst]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return $nets
}

# Plan for every lane clock gate's enable whose gate lies over 100 um from the
# stall's driver of it: {gate spot_x spot_y between enable_buffers}, where between
# lists the buffers between the gate and the enable buffers
proc enable_plans {} {
    set stall [stall_nets]
    set lanes [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match *__sdlclkp_* [[$inst getMaster] getName]] || ![string match */u_clock_gate/* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm GATE] getNet]
        set buffer [enable_driver $net]
        if {$buffer eq "NULL" || ![enable_is_buffer $buffer]} {
            error "hub_enables: the enable of [$inst getName] is driven by no buffer"
        }
        # Walk back through buffers to the enable's gate
        set chain {}
        set driver [enable_driver [[$buffer findITerm A] getNet]]
        while {$driver ne "NULL" && [enable_is_buffer $driver]} {
            lappend chain $driver
            set driver [enable_driver [[$driver findITerm A] getNet]]
        }
        if {$driver eq "NULL"} {
            error "hub_enables: the enable of [$inst getName] has no driving gate"
        }
        set name [$driver getName]
        dict set lanes $name driver $driver
        dict set lanes $name buffers [$buffer getName] $buffer
        foreach inst $chain {
            dict set lanes $name chain [$inst getName] $inst
        }
    }
    if {![dict size $lanes]} {
        error "hub_enables: no lane clock gate"
    }
    set plans {}
    dict for {name lane} $lanes {
        set driver [dict get $lane driver]
        set source ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $stall [[$iterm getNet] getName]]} {
                set source [enable_driver [$iterm getNet]]
            }
        }
        if {$source eq "" || $source eq "NULL"} {
            error "hub_enables: $name takes no input from the stall hub"
        }
        lassign [enable_centre $source] sx sy
        lassign [enable_centre $driver] dx dy
        set buffers [dict values [dict get $lane buffers]]
        set between [expr {[dict exists $lane chain] ? [dict values [dict get $lane chain]] : {}}]
        set far 0
        foreach buffer $buffers {
            lassign [enable_centre $buffer] bx by
            set far [expr {max($far, abs($bx - $sx) + abs($by - $sy))}]
        }
        # Every buffer between feeds this enable alone
        foreach inst $between {
            foreach iterm [[[enable_output $inst] getNet] getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && [[$load getMaster] getName] ne "sky130_fd_sc_hd__diode_2"
                        && ![dict exists $lane buffers [$load getName]] && ![dict exists $lane chain [$load getName]]} {
                    error "hub_enables: [$inst getName] between $name and its enable buffers also drives [$load getName]"
                }
            }
        }
        set distance [expr {abs($dx - $sx) + abs($dy - $sy)}]
        set done [expr {$distance <= 100 * [enable_dbu]}]
        puts [format "hub_enables: %s (%s) at %.0f %.0f um, %.0f um from the stall's driver %s, %d enable buffers up to %.0f um\
            from that driver, %d buffers between%s" $name [[$driver getMaster] getName] [expr {$dx / double([enable_dbu])}] \
            [expr {$dy / double([enable_dbu])}] [expr {$distance / double([enable_dbu])}] [$source getName] [llength $buffers] \
            [expr {$far / double([enable_dbu])}] [llength $between] [expr {$done ? ", left as it is" : ""}]]
        if {!$done} {
            lappend plans [list $driver $sx $sy $between $buffers]
        }
    }
    return $plans
}

# The nets of the plans, which the round's slew repair leaves to them
proc enable_plan_nets {plans} {
    set nets {}
    foreach plan $plans {
        lassign $plan driver x y between buffers
        lappend nets [[[enable_output $driver] getNet] getName]
        foreach inst $between {
            lappend nets [[[enable_output $inst] getNet] getName]
        }
    }
    return $nets
}

proc enable_place {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Move the diodes of a net beside a cell
proc enable_move_diodes {net inst} {
    lassign [enable_centre $inst] x y
    set moved {}
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [[$load getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
            enable_place $load $x [expr {$y - [[$inst getMaster] getHeight]}]
            lappend moved [$load getName]
        }
    }
    return $moved
}

# Carry out the plans; returns the names of the cells placed, moved or resized
proc apply_enable_plans {plans} {
    set db [ord::get_db]
    set root_master [$db findMaster sky130_fd_sc_hd__buf_16]
    set input_master [$db findMaster sky130_fd_sc_hd__buf_4]
    set placed {}
    foreach plan $plans {
        lassign $plan driver x y between buffers
        set net [[enable_output $driver] getNet]

        # The roots: the buffers between, or one new buf_16, each driving a share
        # of the enable buffers from west to east
        set roots $between
        if {![llength $roots]} {
            set name "[regsub {_buffer_[0-9]+$} [[lindex $buffers 0] getName] {}]_root"
            set root [odb::dbInst_create [ord::get_db_block] $root_master $name]
            [$root findITerm X] connect [odb::dbNet_create [ord::get_db_block] ${name}_net]
            lappend roots $root
        }
        foreach buffer $buffers {
            [$buffer findITerm A] disconnect
        }
        foreach root $roots {
            set iterm [$root findITerm A]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
            if {[$root getMaster] ne $root_master} {
                $root swapMaster $root_master
            }
        }
        set sorted [lsort -integer -index 1 [lmap buffer $buffers { list $buffer {*}[enable_centre $buffer] }]]
        set count [llength $sorted]
        set index 0
        foreach root $roots {
            set share [expr {($count * ($index + 1)) / [llength $roots] - ($count * $index) / [llength $roots]}]
            set first [expr {($count * $index) / [llength $roots]}]
            foreach member [lrange $sorted $first [expr {$first + $share - 1}]] {
                [[lindex $member 0] findITerm A] connect [[enable_output $root] getNet]
            }
            incr index
        }

        # The gate at size 4, two rows from the stall's driver on the side of its
        # enable buffers, and the roots in the rows beyond it
        set master [$driver getMaster]
        regsub {_[0-9]+$} [$master getName] {} function
        set sized [$db findMaster ${function}_$::enable_gate_size]
        if {$sized ne "NULL" && $sized ne $master} {
            $driver swapMaster $sized
        }
        set row [[$driver getMaster] getHeight]
        set ys [lmap buffer $buffers { lindex [enable_centre $buffer] 1 }]
        set side [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) >= $y ? 1 : -1}]
        enable_place $driver $x [expr {$y + $side * 2 * $row}]
        lappend placed [$driver getName]
        set index 2
        foreach root $roots {
            incr index
            enable_place $root $x [expr {$y + $side * $index * $row}]
            lappend placed [$root getName]
        }
        set diodes [enable_move_diodes $net $driver]
        foreach root $roots {
            lappend diodes {*}[enable_move_diodes [[enable_output $root] getNet] $root]
        }
        lappend placed {*}$diodes

        # Its other inputs, from drivers now far away
        set buffered 0
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {![$iterm isInputSignal] || $input eq "NULL" || [dict exists [stall_nets] [$input getName]]} {
                continue
            }
            set source [enable_driver $input]
            if {$source eq "NULL"} {
                continue
            }
            lassign [enable_centre $source] sx sy
            if {abs($sx - $x) + abs($sy - $y) <= 100 * [enable_dbu]} {
                continue
            }
            set name "[$driver getName]_[[$iterm getMTerm] getName]_buffer"
            set inst [odb::dbInst_create [ord::get_db_block] $input_master $name]
            set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
            [$inst findITerm A] connect $input
            [$inst findITerm X] connect $output
            $iterm disconnect
            $iterm connect $output
            enable_place $inst $sx [expr {$sy + [[$source getMaster] getHeight]}]
            lappend placed $name
            incr buffered
        }
        puts [format "hub_enables: %s as %s moved to %.0f %.0f um with %d buf_16 roots beside it (%s), which drive %d enable\
            buffers; %d diodes moved beside their drivers, %d inputs buffered at their drivers" [$driver getName] \
            [[$driver getMaster] getName] [expr {$x / double([enable_dbu])}] [expr {$y / double([enable_dbu])}] \
            [llength $roots] [join [lmap root $roots { $root getName }] {, }] [llength $buffers] [llength $diodes] $buffered]
    }
    return $placed
}
