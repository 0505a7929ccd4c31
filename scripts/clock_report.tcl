# Clock insertion delay and skew at one corner

# Limits of the plan: insertion delay at the slow corner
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

# Load the corner and the design
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
read_liberty $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $database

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

# Extract the wires at the corner's RC and time with propagated clocks
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Collect each clock's latency at register and macro clock pins
set failed 0
foreach clock {core_clk reg_clk} {
    set latencies {}
    set macro_latencies {}
    # Only core_clk clocks the SRAMs
    set pins [all_registers -clock_pins -clock $clock]
    if {$clock eq "core_clk"} {
        set pins [concat $pins [get_pins -hierarchical */u_macro/clk*]]
    }
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        if {[string match */u_macro/clk* [get_full_name $pin]]} {
            lappend macro_latencies $arrival
        } else {
            lappend latencies $arrival
        }
    }
    if {[llength $latencies] == 0} {
        puts "clock_report: FAIL $clock reaches no register"
        incr failed
        continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts [format "clock_report: %s %s registers %d latency min %.3f mean %.3f max %.3f skew %.3f ns" \
        $clock $corner [llength $latencies] $low $mean $high [expr {$high - $low}]]
    if {[llength $macro_latencies]} {
        puts [format "clock_report: %s %s SRAM clock pins %d latency min %.3f max %.3f ns" $clock $corner \
            [llength $macro_latencies] [tcl::mathfunc::min {*}$macro_latencies] [tcl::mathfunc::max {*}$macro_latencies]]
    }
    if {$corner eq "ss" && $high > $insertion_limit} {
        puts [format "clock_report: FAIL %s insertion delay %.3f ns over %.1f ns" $clock $high $insertion_limit]
        incr failed
    }
}

if {$failed} {
    puts "clock_report: FAIL $corner"
    exit 1
}
puts "clock_report: PASS $corner"
