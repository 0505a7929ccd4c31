# Detailed placement

source flow/load.tcl
read_stage 3_2_spares

# Keep a site free on both sides of every tie cell and left of every and2_0, since
# either beside some cells breaks the poly rule npc.2 (flow/npc_abutments.tcl)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1

# Open the channel blockages to the legalizer, which takes a partial blockage for a
# hard one. Global placement has kept the channels sparse; what is placed there
# now (the read registers of the outer banks and the channel spares) must fit.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        $blockage setSoft
    }
}

set start [clock seconds]
detailed_placement
optimize_mirroring
puts "detail: detailed placement took [expr {[clock seconds] - $start}] s"
check_placement -verbose
report_design_area

write_stage 3_place
