# Session set-up of every stage

set flow_dir $::env(FLOW_DIR)
set sram sky130_sram_2kbyte_1rw1r_32x512_8

# Slow corner, as sign-off times setup; the SRAM has a typical view only
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $flow_dir/views/${sram}_TT_1p8V_25C.lib

# Record every constraint that matches nothing, so that the flow can refuse it
set ::unmatched {}
rename sta::sta_warn sta::sta_warn_unchecked
proc sta::sta_warn {id message} {
    if {[string match "*not found*" $message] || [string match "*no valid objects*" $message]} {
        lappend ::unmatched "STA-$id $message"
    }
    sta::sta_warn_unchecked $id $message
}

proc read_stage {name} {
    read_db $::flow_dir/$name.odb
    read_sdc constraints/func.sdc
    source flow/max_rc.tcl
    if {[llength $::unmatched]} {
        error "constraints match nothing: [join $::unmatched {; }]"
    }
}

proc write_stage {name} {
    write_db $::flow_dir/$name.odb
    puts "flow: wrote $name.odb"
}

# Count the markers in a router report
proc count_violations {path} {
    set count 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr count
        }
    }
    close $channel
    return $count
}

# Rename each net that has the name of an instance, and return how many
proc rename_nets_apart {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            $net rename "[$net getName]_net"
            incr renamed
        }
    }
    return $renamed
}
