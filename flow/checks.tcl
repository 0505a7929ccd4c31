# Flow checks on the placed database

source flow/load.tcl
read_stage 3_place

set block [ord::get_db_block]
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "checks: FAIL $message"
}

# Every endpoint and output has a constraint, and every input has a delay except
# the resets, which set_max_delay bounds as asynchronous inputs
proc check_constraints {mode} {
    puts "checks: constraints of $mode mode"
    set asynchronous {core_rst_n reg_rst_n}
    foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
        set objects [lrange $problem 1 end]
        if {[string match "*missing set_input_delay*" [lindex $problem 0]]} {
            set objects [lmap name $objects { expr {$name in $asynchronous ? [continue] : $name} }]
        }

        # Spare flops keep their clock pins tied low until a metal change uses them
        if {[string match "*unclocked*" [lindex $problem 0]]} {
            set objects [lmap name $objects { expr {[string match spare_* $name] ? [continue] : $name} }]
        }
        if {[llength $objects]} {
            fail "$mode: [lindex $problem 0] [lrange $objects 0 9]"
        }
    }
}
check_constraints func

# The shift mode's file replaces the clocks and case analysis of the first
read_sdc constraints/shift.sdc
if {[llength $::unmatched]} {
    fail "shift: constraints match nothing: [join $::unmatched {; }]"
}
check_constraints shift

# Every SRAM sits inside the core, on the manufacturing grid, fixed, and clear of the
# others; no cell overlaps one
puts "checks: macros"
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        fail "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}
if {[catch {check_placement} message]} {
    fail "check_placement: $message"
}

# Every supply pin of every instance is on VPWR or VGND, and both nets are whole
puts "checks: supplies"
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
                puts "checks: [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
            }
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins are not on their supply net"
}
foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

if {[llength $failures]} {
    puts "checks: [llength $failures] failed"
    exit 1
}
puts "checks: all passed"
