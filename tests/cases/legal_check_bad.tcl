# Bad input for the flow's placement check after a locked legalization
# (flow/legal_check.tcl): on the ECO's database, one placed cell is moved onto
# another, and the check must stop with an overlap, where on the database as
# written it passes. FLOW_DIR names the build folder, which is only read.
source flow/load.tcl
source flow/legal_check.tcl
read_stage 5_3_eco
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
set report $flow_dir/tests/legal_check_bad
file mkdir $report
check_legal "legal-check-bad: as written" $report/good.json
puts "legal-check-bad: the database as written passes"

set cells [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE" ? $inst : [continue]} }]
lassign [lrange $cells 5000 5001] moved fixed
puts "legal-check-bad: [$moved getName] moved onto [$fixed getName]"
$moved setLocation {*}[$fixed getLocation]
if {![catch {check_legal "legal-check-bad: one cell moved" $report/bad.json} message]} {
    puts "legal-check-bad: the check passed a database with two cells on one site"
    exit 1
}
puts "legal-check-bad: failed as it should: $message"
