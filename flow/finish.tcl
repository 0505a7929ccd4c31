# Fill and final views

source flow/load.tcl
read_stage 5_3_eco

set block [ord::get_db_block]
set db [ord::get_db]

# Put a fill_1 into the free site on each side of every tie cell before the decaps
# go in. The decaps draw npc like the cells whose contact with conb_1 breaks npc.2.
set rows {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
proc site_free {row_y x0 x1} {
    set inside 0
    foreach span [dict get $::row_spans $row_y] {
        if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    foreach span [dict get $::rows $row_y] {
        if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} {
            return 0
        }
    }
    return 1
}
set fill_master [$db findMaster sky130_fd_sc_hd__fill_1]
set fill_width [$fill_master getWidth]
set guards 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        continue
    }
    set box [$inst getBBox]
    foreach x [list [expr {[$box xMin] - $fill_width}] [$box xMax]] {
        if {![site_free [$box yMin] $x [expr {$x + $fill_width}]]} {
            continue
        }
        set guard [odb::dbInst_create $block $fill_master "tie_guard_$guards"]
        $guard setOrient [$inst getOrient]
        $guard setLocation $x [$box yMin]
        $guard setPlacementStatus PLACED
        dict lappend rows [$box yMin] [list $x [expr {$x + $fill_width}]]
        incr guards
    }
}
puts "finish: $guards fill cells beside tie cells"

# Fill every free site, decaps first
set start [clock seconds]
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
puts "finish: filler placement took [expr {[clock seconds] - $start}] s"
check_placement -verbose

# Count the cells by kind
set counts [dict create logic 0 decap 0 fill 0 tap 0 sram 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts sram
    } elseif {[string match *__decap_* $name]} {
        dict incr counts decap
    } elseif {[string match *__fill_* $name]} {
        dict incr counts fill
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        dict incr counts tap
    } else {
        dict incr counts logic
    }
}
dict for {kind count} $counts {
    puts [format "finish: %-6s %7d" $kind $count]
}

# Join the new cells' supplies and check every supply pin
global_connect
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set expected [expr {$type eq "POWER" ? "VPWR" : "VGND"}]
        if {$net eq "NULL" || [$net getName] ne $expected} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "finish: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
if {$unconnected} {
    error "finish: $unconnected supply pins are not on their supply net"
}
puts "finish: every supply pin is on VPWR or VGND"

# Rename each net that has the name of an instance, since a Verilog netlist can't
# hold both (the clock tree's buffers share their output nets' names)
puts "finish: [rename_nets_apart] nets renamed apart from instances"

# Write the database and the DEF before any extraction, which drops the router's patches
write_stage 6_final
write_def $flow_dir/6_final.def
puts "flow: wrote 6_final.def"

# Write the netlist without the cells that have no signal pins (fill, decap, taps)
set physical {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $flow_dir/6_final.v
puts "flow: wrote 6_final.v"
