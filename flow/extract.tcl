# Extraction of a routed database for repair
#
# Extract the routed wires with the kit's rules, maximum for the slow corner and
# minimum for the fast one, as sign-off does, and annotate each corner. Extraction
# rewrites every wire and drops the router's patches, so the wires are copied aside
# first and put back after it, and its segments are removed. The SPEF files go to
# the flow folder as PREFIX_ss.spef and PREFIX_ff.spef. The session must have the
# scenes of flow/corners.tcl and a process corner (define_process_corner). The ECO
# stage (flow/eco.tcl) holds the same steps in a procedure of its own, which stays as
# it is while routed folders of that stage are in use, since a change of its script
# lays its route again.
proc extract_routed {prefix} {
    set block [ord::get_db_block]
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    set start [clock seconds]
    suppress_message ODB 62
    set copies {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set copy [odb::dbWire_create $block]
            $copy append $wire
            lappend copies $net $copy
        }
    }
    foreach {scene bound} {ss max ff min} {
        extract_parasitics -ext_model_file $rules.$bound.calibre
        write_spef $::flow_dir/${prefix}_$scene.spef
        read_spef -corner $scene $::flow_dir/${prefix}_$scene.spef
    }
    $block destroyParasitics [$block getNets]
    foreach {net copy} $copies {
        odb::dbWire_destroy [$net getWire]
        [odb::dbWire_create $net] append $copy
        odb::dbWire_destroy $copy
    }
    unsuppress_message ODB 62

    # Read the constraints again: the port budgets count from the register whose
    # clock arrives nearest the mean, which the SDC picks from the parasitics that
    # it finds
    read_sdc constraints/func.sdc
    if {[llength $::unmatched]} {
        error "constraints match nothing: [join $::unmatched {; }]"
    }
    puts "extract: extraction of both corners took [expr {[clock seconds] - $start}] s"
}

# Setup and hold slack at both corners, and the slew and capacitance violators
proc report_routed {label} {
    set ss [sta::find_scene ss]
    set ff [sta::find_scene ff]
    set figures [dict create \
        setup [expr {[sta::worst_slack_scene $ss max] * 1e9}] \
        hold_ss [expr {[sta::worst_slack_scene $ss min] * 1e9}] \
        hold_ff [expr {[sta::worst_slack_scene $ff min] * 1e9}] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]]
    puts [format "extract: %s: setup %.3f ns at ss, hold %.3f ns at ss and %.3f ns at ff,\
        %d slew and %d capacitance violations" $label [dict get $figures setup] \
        [dict get $figures hold_ss] [dict get $figures hold_ff] [dict get $figures slew] \
        [dict get $figures capacitance]]
    return $figures
}
