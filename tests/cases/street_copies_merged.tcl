# Street copies merged: one lane of street 1 takes a window bit from street 0's copy

read_db $::env(FLOW_DIR)/1_synth.odb
set block [ord::get_db_block]

# Find a window input of lane 2 (street 1) and the same input of lane 0 (street 0)
set lane0 [$block findInst {g_lane\[0\].u_lane}]
set moved 0
foreach inst [$block getInsts] {
    if {$moved} {
        break
    }
    if {![string match {g_lane\\\[2\\\].u_lane/*} [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match u_traverse/* [[$driver getInst] getName]]} {
            continue
        }
        if {![[[$driver getInst] getMaster] isSequential]} {
            continue
        }

        # Drive it from the net of the same bit in street 0's copy: any street-0 flop net
        foreach other [$block getInsts] {
            if {[string match u_traverse/* [$other getName]] && [[$other getMaster] isSequential] && $other ne [$driver getInst]} {
                foreach out [$other getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        foreach sink [[$out getNet] getITerms] {
                            if {[string match {g_lane\\\[0\\\]*} [[$sink getInst] getName]]} {
                                $iterm disconnect
                                $iterm connect [$out getNet]
                                puts "street_copies_merged: [$inst getName] now on [[$out getNet] getName]"
                                set moved 1
                                break
                            }
                        }
                    }
                    if {$moved} break
                }
            }
            if {$moved} break
        }
        if {$moved} break
    }
}
if {!$moved} {
    error "street_copies_merged: no window input found to move"
}
file mkdir $::env(FLOW_DIR)/tests
write_db $::env(FLOW_DIR)/tests/street_copies_merged.odb
