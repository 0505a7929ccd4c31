# Instances of the final database for its picture

read_db $::env(FLOW_DIR)/6_final.odb
set block [ord::get_db_block]

# Write every logic cell and SRAM, leaving taps, fill and decaps out
set table [open $::env(FLOW_DIR)/reports/final_instances.csv w]
puts $table "name,kind,x0,y0,x1,y1"
set die [$block getDieArea]
puts $table "die,die,[$die xMin],[$die yMin],[$die xMax],[$die yMax]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *__decap_* [$master getName]]
        || [string match *__fill_* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    set kind [expr {[$master isBlock] ? "block" : "cell"}]
    puts $table "[string map {\\ {}} [$inst getName]],$kind,[$box xMin],[$box yMin],[$box xMax],[$box yMax]"
}
close $table
