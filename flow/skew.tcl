# Clock arrival at the registers on port paths

# The registers on timed paths from or to the ports, found from the timer's own
# paths: the endpoints of paths from every input and the startpoints of paths to
# every output. Returns their CLK pins.
proc port_register_clock_pins {file} {
    set pins [dict create]
    report_checks -from [all_inputs] -path_delay max -format summary -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint > $file.in
    report_checks -to [all_outputs] -path_delay max -format summary -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint > $file.out
    foreach {name column} [list $file.in 1 $file.out 0] {
        set channel [open $name]
        while {[gets $channel line] >= 0} {
            set words [lsearch -all -inline -not [regexp -all -inline {\S+} $line] (*]
            if {[llength $words] < 3 || ![string is double -strict [lindex $words end]]} {
                continue
            }
            set point [lindex $words $column]
            set slash [string last / $point]
            if {$slash < 0} {
                continue
            }
            set inst [string range $point 0 [expr {$slash - 1}]]
            set cell [[ord::get_db_block] findInst $inst]
            if {$cell eq "NULL"} {
                set cell [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $inst]]
            }
            if {$cell ne "NULL" && [[$cell getMaster] isSequential]} {
                dict set pins $inst/CLK 1
            }
        }
        close $channel
    }
    return [dict keys $pins]
}

# The mean arrival of a clock at all its register clock pins, and the arrival at
# each of the given pins, at the slow corner (the latest over the scenes)
proc clock_arrivals {clock_name pins} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {[lsearch -exact [lmap c [get_property $pin clocks] { get_name $c }] $clock_name] < 0} {
            continue
        }
        set value [get_property $pin arrival_max_rise]
        if {$value ne ""} {
            set sum [expr {$sum + $value}]
            incr count
        }
    }
    set arrivals [dict create]
    foreach pin $pins {
        set object [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
        if {$object ne "" && [lsearch -exact [lmap c [get_property $object clocks] { get_name $c }] $clock_name] >= 0} {
            dict set arrivals $pin [get_property $object arrival_max_rise]
        }
    }
    return [list [expr {$sum / $count}] $arrivals]
}

# Give each register on a port path whose clock arrives more than limit ns before
# the mean a buffer of the given master of its own in front of its clock pin, placed
# at the register for the legalizer. Reports the earliest register before and after.
proc report_port_skew {clock_name label file} {
    set pins [port_register_clock_pins $file]
    lassign [clock_arrivals $clock_name $pins] mean arrivals
    set early ""
    set earliest 0.0
    dict for {pin arrival} $arrivals {
        if {$arrival - $mean < $earliest} {
            set earliest [expr {$arrival - $mean}]
            set early $pin
        }
    }
    puts [format "skew: %s: %d %s port registers, mean arrival %.3f ns, earliest %s %.3f ns from it" \
        $label [dict size $arrivals] $clock_name $mean $early $earliest]
    return [list $mean $arrivals]
}

proc delay_early_port_registers {clock_name limit file master} {
    set block [ord::get_db_block]
    lassign [report_port_skew $clock_name "before the delay buffers" $file] mean arrivals
    set delayed 0
    set buffer_master [[ord::get_db] findMaster $master]
    dict for {pin arrival} $arrivals {
        if {$arrival - $mean >= -$limit} {
            continue
        }
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set register [$block findInst $name]
        if {$register eq "NULL"} {
            set register [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$register eq "NULL"} {
            error "skew: port register $name is not in the database"
        }
        set clock_pin [$register findITerm CLK]
        set leaf_net [$clock_pin getNet]
        set buffer [odb::dbInst_create $block $buffer_master clock_port_delay_$delayed]
        set net [odb::dbNet_create $block clock_port_delay_${delayed}_net]
        $net setSigType CLOCK
        $clock_pin disconnect
        $clock_pin connect $net
        [$buffer findITerm A] connect $leaf_net
        [$buffer findITerm X] connect $net
        lassign [$register getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "skew: clock_port_delay_%d in front of %s, %.3f ns from the mean" $delayed $pin [expr {$arrival - $mean}]]
        incr delayed
    }
    puts "skew: $delayed port registers get a delay buffer on their clock"
    if {$delayed} {
        report_port_skew $clock_name "after the delay buffers" $file
    }
    return $delayed
}
