# Worst paths at one corner, with and without the SRAMs

set corner [expr {[info exists ::env(PATHS_CORNER)] ? $::env(PATHS_CORNER) : "ss"}]
set database [expr {[info exists ::env(PATHS_DATABASE)] ? $::env(PATHS_DATABASE) : "$::env(FLOW_DIR)/6_final.odb"}]
set views [expr {[info exists ::env(PATHS_VIEWS)] ? $::env(PATHS_VIEWS) : "$::env(FLOW_DIR)/views"}]
set spef $::env(PATHS_SPEF)
set corners {
    ss ss_100C_1v60
    tt tt_025C_1v80
    ff ff_n40C_1v95
}
if {![dict exists $corners $corner]} {
    error "sram_paths: unknown corner $corner"
}
set library [dict get $corners $corner]
foreach file [list $database $spef] {
    if {![file exists $file]} {
        puts "sram_paths: FAIL no file $file"
        exit 1
    }
}

# Load the corner, the design and sign-off's parasitics
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
read_liberty $views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $database
set ::clock_tree_built 1
read_sdc constraints/func.sdc
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Read the constraints again, since the port budgets count from the register whose
# clock arrives nearest the mean, which the SDC picks from the parasitics it finds
read_sdc constraints/func.sdc
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} {
    puts "sram_paths: FAIL cannot read the parasitic annotation"
    exit 1
}
puts "sram_paths: $database at $library, $unannotated nets without parasitics"

# Name a pin's instance when it is an SRAM
proc on_sram {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"}
}

# Report the worst path of a group, or say that it has none
proc worst {label side args} {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    set best ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$best eq "" || $slack < $best} {
            set best $slack
            set start_pin [get_property $end startpoint]
            set end_pin [get_property $end endpoint]
        }
    }
    if {$best eq ""} {
        puts "sram_paths: $::corner $label: no path"
        return
    }
    set through [expr {[on_sram $start_pin] || [on_sram $end_pin] ? "yes" : "no"}]
    puts [format "sram_paths: %s %s: %+.3f ns from %s to %s, through an SRAM: %s" $::corner $label \
        $best [get_full_name $start_pin] [get_full_name $end_pin] $through]
}

# Compare every path with those that start or end at an SRAM
set sram_inputs [lsearch -all -inline -not [get_pins -hierarchical */u_macro/*] *clk*]
set sram_cells [get_cells -hierarchical */u_macro]
if {[llength $sram_cells] != 9} {
    puts "sram_paths: FAIL [llength $sram_cells] SRAMs found, 9 expected"
    exit 1
}
foreach {side name} {max setup min hold} {
    worst "$name, all paths" $side
    worst "$name, paths into an SRAM" $side -to $sram_inputs
    worst "$name, paths from an SRAM" $side -from $sram_cells
}

# Give the worst path of each interface's inputs and outputs
foreach {interface pattern} {axi4 m_axi_* rasterizer rast_* register reg_*} {
    set inputs [get_ports -quiet $pattern -filter "direction == input"]
    set outputs [get_ports -quiet $pattern -filter "direction == output"]
    foreach {side name} {max setup min hold} {
        if {[llength $inputs]} {
            worst "$name, $interface inputs" $side -from $inputs
        }
        if {[llength $outputs]} {
            worst "$name, $interface outputs" $side -to $outputs
        }
    }
}
