# Wire parasitics at the slow corner

# Sign-off extracts the slow corner with the kit's calibre max rules. These are the
# platform's correlated per-layer values scaled by the ratio of those rules to the
# platform's own extraction rules, taken at twice the minimum spacing.
set_layer_rc -layer li1 -resistance 9.580e-02 -capacitance 1.676e-04
set_layer_rc -layer met1 -resistance 1.233e-03 -capacitance 1.969e-04
set_layer_rc -layer met2 -resistance 1.217e-03 -capacitance 1.539e-04
set_layer_rc -layer met3 -resistance 2.189e-04 -capacitance 2.264e-04
set_layer_rc -layer met4 -resistance 2.166e-04 -capacitance 1.560e-04
set_layer_rc -layer met5 -resistance 2.344e-05 -capacitance 1.798e-04

# Vias as the platform gives them
set_layer_rc -via mcon -resistance 9.249146e-03
set_layer_rc -via via -resistance 4.5e-03
set_layer_rc -via via2 -resistance 3.368786e-03
set_layer_rc -via via3 -resistance 0.376635e-03
set_layer_rc -via via4 -resistance 0.00580e-03

# Before routing, signal nets are estimated on the middle layers that carry most of them
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met4 met5}
