# The stall's path to the lane clock-gate enables, for the timing stage
# (flow/timing.tcl sources it)
#
# Each lane's clock-gate enable, ~stall | clear, is one gate that global placement
# puts among its lane's cells, before the clock tree stage clones the lane clock
# gate beside each group of its flops and gives each group of copies an enable
# buffer. The stall then runs from the hub to that gate and from it to every enable
# buffer, wherever the copies lie. On r17's final database lane 0's gate sat at x =
# 946 um, 267 um west of the stall's last buffer, while three of its copies lay 260
# to 535 um east of it: the stall ran west past them and back through two buffers
# that the repair had put beside the gate for the old single clock gate, and
# reached those copies 3.551 ns after the hub's OR against 3.0 ns (the plan's B
# step), the latest of all 83 enables.
#
# Here each enable gate moves beside the stall's driver of it, the one place that
# gives the shortest worst wire from that driver through the gate to every enable
# buffer (no path can be shorter than the straight one), at the size 4 of its
# function. The buffers between the gate and the enable buffers, and the diodes on
# their nets, are removed, and one buf_16 beside the gate drives every enable
# buffer. An input of the gate whose driver then lies over 100 um away takes a
# buf_4 beside that driver. The next check session judges the routed result.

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

# Plan for every lane clock gate's enable: {gate spot_x spot_y removable
# enable_buffers root}. A gate within 50 um of the stall's driver that drives a
# single buf_16 root, which drives the enable buffers, is left as it is: a slew
# buffer that a later round puts behind the root stays.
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
        dict set lanes $name prefix [regsub {_buffer_[0-9]+$} [$buffer getName] {}]
        foreach removable $chain {
            dict set lanes $name removable [$removable getName] $removable
        }
    }
    if {![dict size $lanes]} {
        error "hub_enables: no lane clock gate"
    }
    set plans {}
    set limit [expr {50 * [enable_dbu]}]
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
        set removable [expr {[dict exists $lane removable] ? [dict values [dict get $lane removable]] : {}}]
        set far 0
        foreach buffer $buffers {
            lassign [enable_centre $buffer] bx by
            set far [expr {max($far, abs($bx - $sx) + abs($by - $sy))}]
        }
        # Every buffer between feeds this enable alone
        foreach inst $removable {
            foreach iterm [[[enable_output $inst] getNet] getITerms] {
                set load [$iterm getInst]
                if {[$iterm isInputSignal] && [[$load getMaster] getName] ne "sky130_fd_sc_hd__diode_2"
                        && ![dict exists $lane buffers [$load getName]] && ![dict exists $lane removable [$load getName]]} {
                    error "hub_enables: [$inst getName] between $name and its enable buffers also drives [$load getName]"
                }
            }
        }
        # In place: beside the stall's driver, driving the root alone
        set root [[ord::get_db_block] findInst [dict get $lane prefix]_root]
        set loads [lmap iterm [[[enable_output $driver] getNet] getITerms] {
            expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2" ? [$iterm getInst] : [continue]}
        }]
        set distance [expr {abs($dx - $sx) + abs($dy - $sy)}]
        set done [expr {$distance <= $limit && $root ne "NULL" && $loads eq [list $root]}]
        puts [format "hub_enables: %s (%s) at %.0f %.0f um, %.0f um from the stall's driver %s, %d enable buffers up to %.0f um\
            from that driver, %d buffers between%s" $name [[$driver getMaster] getName] [expr {$dx / double([enable_dbu])}] \
            [expr {$dy / double([enable_dbu])}] [expr {$distance / double([enable_dbu])}] [$source getName] [llength $buffers] \
            [expr {$far / double([enable_dbu])}] [llength $removable] [expr {$done ? ", in place" : ""}]]
        if {!$done} {
            lappend plans [list $driver $sx $sy $removable $buffers [dict get $lane prefix]_root]
        }
    }
    return $plans
}

# The nets of the plans, which the round's slew repair leaves to them
proc enable_plan_nets {plans} {
    set nets {}
    foreach plan $plans {
        lassign $plan driver x y removable buffers root
        lappend nets [[[enable_output $driver] getNet] getName]
        foreach inst $removable {
            lappend nets [[[enable_output $inst] getNet] getName]
        }
    }
    return $nets
}

proc enable_destroy_diodes {net} {
    set count 0
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [[$load getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
            odb::dbInst_destroy $load
            incr count
        }
    }
    return $count
}

proc enable_place {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Carry out the plans; returns the names of the cells placed, moved or resized
proc apply_enable_plans {plans} {
    set db [ord::get_db]
    set root_master [$db findMaster sky130_fd_sc_hd__buf_16]
    set input_master [$db findMaster sky130_fd_sc_hd__buf_4]
    set placed {}
    foreach plan $plans {
        lassign $plan driver x y removable buffers root_name
        set net [[enable_output $driver] getNet]
        set diodes [enable_destroy_diodes $net]
        set old_nets {}
        foreach inst $removable {
            set output [[enable_output $inst] getNet]
            incr diodes [enable_destroy_diodes $output]
            lappend old_nets $output
            odb::dbInst_destroy $inst
        }
        foreach buffer $buffers {
            set iterm [$buffer findITerm A]
            if {[$iterm getNet] ne $net && [lsearch -exact $old_nets [$iterm getNet]] < 0} {
                lappend old_nets [$iterm getNet]
            }
            $iterm disconnect
        }
        foreach old $old_nets {
            if {$old ne $net && [llength [$old getITerms]] + [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }

        # The root, beside the gate
        set root [[ord::get_db_block] findInst $root_name]
        if {$root eq "NULL"} {
            set root [odb::dbInst_create [ord::get_db_block] $root_master $root_name]
            set root_net [odb::dbNet_create [ord::get_db_block] ${root_name}_net]
            [$root findITerm X] connect $root_net
            [$root findITerm A] connect $net
        } else {
            set root_net [[$root findITerm X] getNet]
        }
        foreach buffer $buffers {
            [$buffer findITerm A] connect $root_net
        }
        enable_place $root $x [expr {$y + [[$driver getMaster] getHeight]}]
        lappend placed [$root getName]

        # The gate at size 4, beside the stall's driver
        set master [$driver getMaster]
        regsub {_[0-9]+$} [$master getName] {} function
        set sized [$db findMaster ${function}_4]
        if {$sized ne "NULL" && $sized ne $master} {
            $driver swapMaster $sized
        }
        enable_place $driver $x $y
        lappend placed [$driver getName]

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
        puts [format "hub_enables: %s as %s moved to %.0f %.0f um with %s beside it, which drives %d enable buffers;\
            %d buffers and %d diodes removed, %d inputs buffered at their drivers" [$driver getName] \
            [[$driver getMaster] getName] [expr {$x / double([enable_dbu])}] [expr {$y / double([enable_dbu])}] $root_name \
            [llength $buffers] [llength $removable] $diodes $buffered]
    }
    return $placed
}
