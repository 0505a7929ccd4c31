# Clock insertion delay and skew at one corner

# Limit of the specification: insertion delay at the slow corner
set insertion_limit 3.5

set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "ss"}]
set database [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : "$::env(FLOW_DIR)/6_final.odb"}]
set views [expr {[info exists ::env(CLOCK_VIEWS)] ? $::env(CLOCK_VIEWS) : "$::env(FLOW_DIR)/views"}]
set corners {
    ss {ss_100C_1v60 max}
    tt {tt_025C_1v80 nom}
    ff {ff_n40C_1v95 min}
}
if {![dict exists $corners $corner]} {
    error "clock_report: unknown corner $corner"
}
lassign [dict get $corners $corner] library rc
if {![file exists $database]} {
    puts "clock_report: FAIL no database $database"
    exit 1
}

# Load the corner and the design
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
read_liberty $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $database
puts "clock_report: $database at $library"

# Refuse a design whose registers hang on a clock port's own net
set block [ord::get_db_block]
set untreed 0
foreach port {core_clk reg_clk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isSequential]} {
            incr untreed
        }
    }
}
if {$untreed} {
    puts "clock_report: FAIL no clock tree, $untreed registers on a clock port's net"
    exit 1
}

# Refuse a database without routed wires, whose extraction would be empty
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed
    }
}
if {$routed == 0} {
    puts "clock_report: FAIL no routed wires in $database"
    exit 1
}

# Extract the wires as sign-off does: the kit's calibre rules of the corner and
# its cut resistances. The timer sees extracted parasitics only through a SPEF,
# so without the write and read below every wire timed as a bare pin load, which
# read 1.788 ns against sign-off's 3.172 ns on r1.
foreach {cut ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
set spef $::env(FLOW_DIR)/clock_report_$corner.spef
write_spef $spef

# Time with propagated clocks, the SPEF read after the SDC's loads
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $spef
file delete $spef
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
    puts "clock_report: FAIL cannot read the parasitic annotation"
    exit 1
}
puts "clock_report: $unannotated nets without parasitics"

# Latency of each register's active edge, midway between early and late, as
# sign-off measures it: clock gates and SRAMs are no registers there, so the
# SRAM clock pins are listed on their own
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
set failed 0
foreach clock {core_clk reg_clk} {
    if {![dict exists $registers $clock]} {
        puts "clock_report: FAIL $clock reaches no register"
        incr failed
        continue
    }
    set latencies [lmap {pin corners} [dict get $registers $clock] { expr {[lindex $corners 1] * 1e9} }]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts [format "clock_report: %s %s registers %d latency min %.3f mean %.3f max %.3f skew %.3f ns" \
        $clock $corner [llength $latencies] $low $mean $high [expr {$high - $low}]]
    set worst $high
    if {$clock eq "core_clk"} {
        set macro_latencies {}
        foreach pin [get_pins -hierarchical */u_macro/clk*] {
            set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
            if {[dict exists $times $clock]} {
                lappend macro_latencies [expr {[lindex [dict get $times $clock] 1] * 1e9}]
            }
        }
        if {[llength $macro_latencies] == 0} {
            puts "clock_report: FAIL $clock reaches no SRAM clock pin"
            incr failed
            continue
        }
        set worst [tcl::mathfunc::max $high {*}$macro_latencies]
        puts [format "clock_report: %s %s SRAM clock pins %d latency min %.3f max %.3f ns" $clock $corner \
            [llength $macro_latencies] [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
        if {$corner eq "ss" && $worst > $insertion_limit} {
            puts [format "clock_report: FAIL %s insertion delay %.3f ns over %.1f ns" $clock $worst $insertion_limit]
            incr failed
        }
    }
}

if {$failed} {
    puts "clock_report: FAIL $corner"
    exit 1
}
puts "clock_report: PASS $corner"
