# Slow and fast corners in one session

# Read the fast Liberty beside the slow one and give each corner a scene. The
# SRAM has a typical view only, which serves both. OpenROAD sizes its parasitic
# tables for the scenes that exist when the database is read, and set_layer_rc
# -corner crashes on a scene defined later, so call this before read_stage.
proc load_corners {} {
    read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
    set sram_lib [get_name [get_libs ${::sram}_*]]
    define_scene ss -liberty [list sky130_fd_sc_hd__ss_100C_1v60 $sram_lib]
    define_scene ff -liberty [list sky130_fd_sc_hd__ff_n40C_1v95 $sram_lib]
}

# Give the fast corner minimum RC. flow/max_rc.tcl sets both scenes, so call this
# after read_stage. The values are those of flow/max_rc.tcl scaled by the ratio of
# the kit's calibre min rules to its max rules, for a wire of minimum width at twice
# the minimum spacing. Vias keep the platform's values.
proc fast_rc {} {
    set_layer_rc -corner ff -layer li1 -resistance 5.385e-02 -capacitance 1.421e-04
    set_layer_rc -corner ff -layer met1 -resistance 6.938e-04 -capacitance 1.615e-04
    set_layer_rc -corner ff -layer met2 -resistance 6.848e-04 -capacitance 1.260e-04
    set_layer_rc -corner ff -layer met3 -resistance 1.197e-04 -capacitance 1.984e-04
    set_layer_rc -corner ff -layer met4 -resistance 1.184e-04 -capacitance 1.377e-04
    set_layer_rc -corner ff -layer met5 -resistance 1.393e-05 -capacitance 1.540e-04
    set_wire_rc -corner ff -signal -layers {met2 met3}
    set_wire_rc -corner ff -clock -layers {met4 met5}
}
