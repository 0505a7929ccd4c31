# Scan replacement

source flow/load.tcl
read_stage 1_synth

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]

# Swap every flop for its scan twin of the same drive. OpenROAD's scan_replace takes the
# variants with an inverted output as well (sedfxbp, sdfrbp), which are larger and slower,
# so the swap is done here. The scan enable is joined now. Until the chains are
# stitched in placement order, each scan data input takes the flop's own D net, so
# that it carries a timed signal and no endpoint is left unconstrained.
set swapped [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} [$master getName] -> kind drive]} {
        continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
    if {$scan_master eq "NULL"} {
        error "scan: no scan twin for [$master getName] ([$inst getName])"
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block $scan_master "${name}.scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect [[$inst findITerm D] getNet]
    odb::dbInst_destroy $inst
    $twin rename $name
    dict incr swapped [$scan_master getName]
}

# Report the scan flops by kind
set total 0
dict for {master count} $swapped {
    puts [format "scan: %-28s %6d" $master $count]
    incr total $count
}
puts "scan: $total flops replaced"

write_stage 2_1_scan
