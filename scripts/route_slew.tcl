# Slew, setup and hold of a routed stage on its own extraction
#
# STAGE names the database in FLOW_DIR (5_3_eco, for example). The extraction is the
# one that the antenna round uses (flow/extract.tcl), at ss with the kit's maximum
# rules and at ff with its minimum ones. The violators at ss go to
# reports/probe_slew_STAGE.rpt. On r12's ECO database, which is r9's, it read 703
# slew pins (rast_rsp_data[10] at 3.51 ns) and hold 0.036 ns at ff, as r9's sign-off
# did on its final database, and setup +0.194 ns where sign-off read +0.186 ns. Run
# from the checkout:
#   STAGE=5_3_eco FLOW_DIR=build/flow openroad -no_init -exit -threads 1 scripts/route_slew.tcl
source flow/load.tcl
source flow/corners.tcl
source flow/extract.tcl
load_corners
read_stage $::env(STAGE)
fast_rc
define_process_corner -ext_model_index 0 routed
set ::clock_tree_built 1
estimate_parasitics -placement
extract_routed probe_$::env(STAGE)
report_routed $::env(STAGE)
report_check_types -max_slew -violators -scene ss > $flow_dir/reports/probe_slew_$::env(STAGE).rpt
file delete $flow_dir/probe_$::env(STAGE)_ss.spef $flow_dir/probe_$::env(STAGE)_ff.spef
