# Hand-off views of dlp_top

set flow_dir $::env(FLOW_DIR)
set part $::env(VIEWS_PART)
set out $flow_dir/handoff
set sram sky130_sram_2kbyte_1rw1r_32x512_8
file mkdir $out

# Corners: cell library, extraction rules and file name
set corners {
    ss {sky130_fd_sc_hd__ss_100C_1v60 max ss_100C_1v60}
    tt {sky130_fd_sc_hd__tt_025C_1v80 nom tt_025C_1v80}
    ff {sky130_fd_sc_hd__ff_n40C_1v95 min ff_n40C_1v95}
}
if {$part ni {abstract ss tt ff func shift}} {
    error "views: unknown part $part"
}

# Read one corner only, since with several loaded the fast model takes the slow
# corner's clock-to-output. The modes are written at the slow corner.
set corner [expr {$part in {ss tt ff} ? $part : "ss"}]
lassign [dict get $corners $corner] library bound name
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$library.lib
read_liberty $flow_dir/views/${sram}_TT_1p8V_25C.lib
read_db $flow_dir/6_final.odb
set block [ord::get_db_block]
puts "views: $part from $flow_dir/6_final.odb at $name"

# Abstract and netlists
if {$part eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $out/dlp_top.lef
    puts "views: wrote dlp_top.lef"

    # Leave out the cells without signal pins (fill, decaps, taps), as the final stage does
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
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
    write_verilog -remove_cells $physical $out/dlp_top.v
    write_verilog -include_pwr_gnd -remove_cells $physical $out/dlp_top.pg.v
    puts "views: wrote dlp_top.v and dlp_top.pg.v"
    exit
}

# Extract the corner with the kit's rules. Each cut layer gets the kit's resistance
# per cut from its technology LEF, which the platform's LEF leaves out.
set spef $out/dlp_top_ss_100C_1v60.spef
if {$part in {ss tt ff}} {
    foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    set start [clock seconds]
    define_process_corner -ext_model_index 0 $name
    extract_parasitics -ext_model_file \
        $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$bound.calibre
    set spef $out/dlp_top_$name.spef
    write_spef $spef
    puts "views: wrote dlp_top_$name.spef in [expr {[clock seconds] - $start}] s"
}
read_spef $spef

# Read the mode's constraints on the built tree. The budgets count from the register
# nearest the mean clock arrival, which the SDC picks from these parasitics.
set ::clock_tree_built 1
if {$part in {func shift}} {
    read_sdc constraints/$part.sdc
    write_sdc -no_timestamp $out/dlp_top_$part.sdc
    puts "views: wrote dlp_top_$part.sdc"
    exit
}

# Drop the SDC's driving cells for the timing model: write_timing_model counts the
# clock port's driver into every arc, which makes the model's hold look better than
# flat timing at the top. The top times its own drivers.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    puts "views: driving cell left out of the timing model"
}
read_sdc constraints/func.sdc
write_timing_model -library_name dlp_top_$name -cell_name dlp_top $out/dlp_top_$name.lib
puts "views: wrote dlp_top_$name.lib"
