# Placed design that breaks the floorplan targets

read_db build/flow/3_place.odb
set block [ord::get_db_block]

# Turn bank 0 to R0 in place
set bank [$block findInst {g_bank\[0\].u_sram/u_macro}]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation $x $y
$bank setPlacementStatus FIRM
puts "floorplan_bad: bank 0 at R0"

# Move m_axi_rlast to the south edge
set bterm [$block findBTerm m_axi_rlast]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer 500000 0 [expr {500000 + $width}] 1000
$pin setPlacementStatus PLACED
puts "floorplan_bad: m_axi_rlast on the south edge"

# Remove the spare groups of the north band, above bank 0
set band [[$block findInst {g_bank\[0\].u_sram/u_macro}] getBBox]
set removed 0
foreach tie [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_tie$} [$tie getName] -> group]} {
        continue
    }
    if {[lindex [$tie getLocation] 1] < [$band yMax] + 20000} {
        continue
    }
    [$block findNet spare_${group}_low] setDoNotTouch 0
    foreach inst [$block getInsts] {
        if {[string match spare_${group}_* [$inst getName]]} {
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
        }
    }
    incr removed
}
puts "floorplan_bad: $removed spare groups of the north band removed"

# Put a plain flop in place of a scan flop
set db [ord::get_db]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdfxtp_1" && ![string match spare_* [$inst getName]]} {
        set plain [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__dfxtp_1] plain_flop]
        $plain setLocation {*}[$inst getLocation]
        $plain setPlacementStatus PLACED
        puts "floorplan_bad: plain flop beside [$inst getName]"
        break
    }
}

file mkdir build/flow/tests
write_db build/flow/tests/floorplan_bad.odb
