# Repairs of long routed wires for the timing stage (flow/timing.tcl sources it)
#
# Slew and capacitance: each net over the slew or capacitance limit at ss on the
# routed database's own extraction gets buffers along its routed wire, one wherever
# the wire reaches a spacing beyond its driver or the last buffer
# (flow/route_buffers.py plans the places). Clock nets, as the timer traces them from
# the clocks' sources, are included: they get clkbuf_16, which keeps their polarity,
# every TIMING_CLOCK_BUFFER_SPACING um (1,400 by default), and data nets buf_8 every
# TIMING_BUFFER_SPACING um (700). The antenna stage's 700 um would put four buffers
# on r15's reg_clk trunk net and on clock_express_24_repeated_net, which the route
# laid about 2.8 mm long for spans of 2.2 and 1.4 mm, and each adds its delay to the
# clock's insertion delay. A data net whose wire nowhere reaches the spacing gets one
# buffer at its driver, where the driver has 0.3 ns of setup slack; a clock net gets
# none there, since its driver is a clock buffer already.
#
# Run r15's sign-off read 70 pins over the slew limit at ss. The worst, 2.055 ns
# against 0.75 ns, were on the reg_clk trunk net clock_register_0_net, which runs
# from the buffer beside the reg_clk pin to the buffer at the register-port flops:
# the tree builder moves the trunk's last buffer, the root of the tree that it
# builds, from halfway along the trunk to the centre of its sinks, so that one net
# spans the 1.9 mm between them. The antenna stage's targeted rounds leave clock
# nets alone. The next were on long data nets that carry the diode rounds' diodes
# (u_reader/net6684 at 1.078 ns, net4031) and on core_clk's express net
# clock_express_31_repeated_net (0.856 ns).
#
# Antennas: an SRAM input over the antenna ratio gets a buffer 10 um outside the
# macro's edge nearest the pin, so that the long wire ends at the buffer's gate and
# the pin's own net is a stub. Diodes can't cure such a pin: r15's net4155 ran
# along g_bank[7]'s west edge to din0[13] on met4 for a side-area ratio of 17,202
# against 8,016, with 40 diodes on the net.
#
# flow/targeted_repair.tcl holds the same two repairs for the antenna stage's
# rounds, with clock nets left alone. It stays as it is while routed folders of
# that stage are in use, since a change of its script lays the stage's routes again.

# Find the net of a pin or port as the timer prints it, where the database escapes
# the brackets of names that synthesis flattened
proc slew_pin_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL"} {
        return [$bterm getNet]
    }
    set slash [string last / $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "wire_repair: no instance for the pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "wire_repair: no pin $name"
    }
    return [$iterm getNet]
}

# Nets over the slew or capacitance limit at ss, as a dictionary of name and net
proc slew_violators {} {
    set violators [dict create]
    foreach check {max_slew max_capacitance} {
        sta::redirect_string_begin
        report_check_types -$check -violators -scene ss
        set text [sta::redirect_string_end]
        foreach line [split $text \n] {
            if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
                set net [slew_pin_net $name]
                if {$net ne "NULL"} {
                    dict set violators [$net getName] $net
                }
            }
        }
    }
    return $violators
}

# Setup slack at a net's driver, in seconds
proc slew_driver_slack {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[llength $pin]} {
                set slack [get_property $pin slack_max]
                return [expr {$slack eq "INF" ? 1e9 : $slack}]
            }
        }
    }
    return -1e9
}

# Buffer the nets of violators along their routed wires in database, which must be
# the database that the session read, unchanged. Names carry tag. Returns the number
# of buffers.
proc buffer_slew_violators {violators database tag reports} {
    # Clock nets as the timer traces them from the clocks' sources. The reg_clk
    # trunk's nets were made as signal nets, which the router may lay on met1 and
    # met2: they become clock nets, laid on met3 to met5.
    set clock_nets [dict create]
    foreach net [sta::find_all_clk_nets] {
        dict set clock_nets [$net getName] 1
    }
    set spacings [dict create SIGNAL 700 CLOCK 1400]
    foreach {type knob} {SIGNAL TIMING_BUFFER_SPACING CLOCK TIMING_CLOCK_BUFFER_SPACING} {
        if {[info exists ::env($knob)] && $::env($knob) ne ""} {
            dict set spacings $type $::env($knob)
        }
    }
    set plan_file $reports/slew_plan_$tag.tsv
    file delete $plan_file
    foreach type {SIGNAL CLOCK} {
        set names [lmap name [dict keys $violators] {
            expr {[dict exists $clock_nets $name] == ($type eq "CLOCK") ? $name : [continue]}
        }]
        if {![llength $names]} {
            continue
        }
        set listing $reports/slew_nets_${tag}_$type.txt
        set channel [open $listing w]
        puts $channel [join $names \n]
        close $channel
        exec env TARGET_DATABASE=$database TARGET_NETS=$listing TARGET_PLAN=$plan_file.$type \
            TARGET_SPACING=[dict get $spacings $type] openroad -no_init -exit -python flow/route_buffers.py \
            >@ stdout 2>@ stderr
        exec cat $plan_file.$type >> $plan_file
        file delete $plan_file.$type
        if {$type eq "CLOCK"} {
            foreach name $names {
                [$::block findNet $name] setSigType CLOCK
            }
        }
    }
    if {![file exists $plan_file]} {
        error "wire_repair: no buffer plan written for [dict size $violators] nets"
    }

    set db [ord::get_db]
    set masters [dict create \
        SIGNAL [$db findMaster sky130_fd_sc_hd__buf_8] \
        CLOCK [$db findMaster sky130_fd_sc_hd__clkbuf_16]]
    set new_nets [dict create]
    set port_moves {}
    set count 0
    set clocks 0
    set channel [open $plan_file]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        lassign $fields name number owner x y kind
        set net [$::block findNet $name]
        set type [expr {[dict exists $clock_nets $name] ? "CLOCK" : "SIGNAL"}]
        if {$kind eq "driver"} {
            if {$type eq "CLOCK"} {
                puts "wire_repair: clock net $name keeps its driver alone"
                continue
            }
            set slack [slew_driver_slack $net]
            if {$slack < 0.3e-9} {
                puts [format "wire_repair: %s keeps its driver alone, %.3f ns of setup slack" $name [expr {$slack * 1e9}]]
                continue
            }
        }
        set master [dict get $masters $type]
        set source [expr {$owner < 0 ? $net : [dict get $new_nets $name/$owner]}]
        # An instance that can't be created (a name in use) stops the session
        set buffer [odb::dbInst_create $::block $master "slew_buffer_${tag}_$count"]
        if {$buffer eq "NULL"} {
            error "wire_repair: slew_buffer_${tag}_$count can't be created"
        }
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        set driven [odb::dbNet_create $::block "slew_buffer_${tag}_${count}_net"]
        $driven setSigType $type
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $driven
        dict set new_nets $name/$number $driven
        foreach pin [lrange $fields 6 end] {
            set bterm [$::block findBTerm $pin]
            if {$bterm ne "NULL"} {
                $bterm disconnect
                $bterm connect $driven
                lappend port_moves $net $driven $pin
                continue
            }
            set slash [string last / $pin]
            set iterm [[$::block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm \
                [string range $pin [expr {$slash + 1}] end]]
            $iterm disconnect
            $iterm connect $driven
        }
        incr count
        if {$type eq "CLOCK"} {
            incr clocks
        }
    }
    close $channel

    # A port's net keeps the port's name, since the netlist names a port's wire by
    # the port (flow/targeted_repair.tcl tells of the loops that it made otherwise)
    set renamed 0
    foreach {source driven port} $port_moves {
        if {[$source getName] eq $port} {
            $source rename "slew_source_${tag}_$renamed"
            $driven rename $port
            incr renamed
        }
    }
    global_connect
    puts "wire_repair: $count buffers, $clocks of them on clock nets, along the routed wires of\
        [dict size $violators] nets, $renamed port nets renamed"
    return $count
}

# Put a buffer beside each SRAM input that the antenna report names as over the
# ratio. Names carry tag. Returns the number of buffers.
proc buffer_macro_antennas {report tag} {
    set macro_pins [dict create]
    set channel [open $report]
    set net_name ""
    set pin_name ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net_name $name
        } elseif {[regexp {^\s+Pin:\s+(\S+) \((\S+)\)} $line -> name master]} {
            set pin_name [expr {[[[ord::get_db] findMaster $master] isBlock] ? $name : ""}]
        } elseif {[string match "*VIOLATED*" $line] && $pin_name ne ""} {
            dict set macro_pins $pin_name $net_name
        }
    }
    close $channel
    set dbu [$::block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    set count 0
    dict for {pin net_name} $macro_pins {
        set slash [string last / $pin]
        set inst [$::block findInst [string range $pin 0 [expr {$slash - 1}]]]
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $net_name} {
            error "wire_repair: the antenna report names $pin on $net_name, which the database doesn't hold"
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set macro [$inst getBBox]
        set gap [expr {10 * $dbu}]
        set best ""
        set nearest ""
        foreach {distance point} [list \
                [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - $gap - 5 * $dbu}] $y] \
                [expr {[$macro xMax] - $x}] [list [expr {[$macro xMax] + $gap}] $y] \
                [expr {$y - [$macro yMin]}] [list $x [expr {[$macro yMin] - $gap - 3 * $dbu}]] \
                [expr {[$macro yMax] - $y}] [list $x [expr {[$macro yMax] + $gap}]]] {
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
                set best $point
            }
        }
        set name "antenna_buffer_${tag}_$count"
        set buffer [odb::dbInst_create $::block $master $name]
        if {$buffer eq "NULL"} {
            error "wire_repair: $name can't be created"
        }
        $buffer setLocation {*}$best
        $buffer setPlacementStatus PLACED
        set stub [odb::dbNet_create $::block "${name}_net"]
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $stub
        $iterm connect $stub
        incr count
        puts "wire_repair: $pin gets $name at ([expr {[lindex $best 0] / double($dbu)}],\
            [expr {[lindex $best 1] / double($dbu)}]) um"
    }
    global_connect
    puts "wire_repair: $count SRAM input pins over the antenna ratio get a buffer"
    return $count
}
