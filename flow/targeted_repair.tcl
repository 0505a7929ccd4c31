# Targeted repair of a routed database (flow/antenna_round.tcl sources it)
#
# Repairs only what the round's own extraction and antenna check name, so that few
# nets are laid again:
# - an SRAM input over the antenna ratio gets a buffer beside the pin, so that the
#   long wire ends at the buffer's gate, which has four times the pin's gate area
#   and keeps the net's diodes, and the pin's own net is a stub. Diodes can't cure
#   such a pin: r12's 48 nets of this kind ran 470 to 650 um of met4 to the pin
#   (din0 of banks 4 to 7) for a side-area ratio of 12,600 to 13,900, above the
#   11,600 that the rule allows with any diode area.
# - each net over the slew or capacitance limit at ss gets buffers along its routed
#   wire, one wherever the wire reaches ANTENNA_TARGETED_SPACING um (700 by
#   default) beyond its driver or the last buffer (flow/route_buffers.py), so that
#   the route, not the placement's estimate, sets their places. The route laid
#   r12's worst nets up to 2.4 times longer than the estimate (rast_rsp_data[10]:
#   3,753 um routed, 1,570 um between driver and pin). Probe x6 first repaired
#   them with repair_design on the estimate, every other net held and a limit of
#   600 um on wire length: it put one buffer on each of 145 nets, and after the
#   route 432 pins were still over the limit, some worse than before, since the
#   new segments were laid round the same detours. Clock nets are left alone.
# Only the new cells are legalized, and only the nets whose pins changed or whose
# cells moved are laid again, from an incremental global route.
#
# The session has $block, $reports, $round and $before (flow/antenna_round.tcl),
# the round's extraction annotated, and the procedures signal_nets and net_pins.

set spacing 700
if {[info exists ::env(ANTENNA_TARGETED_SPACING)] && $::env(ANTENNA_TARGETED_SPACING) ne ""} {
    set spacing $::env(ANTENNA_TARGETED_SPACING)
}
set dbu [$block getDbUnitsPerMicron]
set saved [dict create]

# Find an instance or port of a name as the timer prints it, where the database
# escapes the brackets of names that synthesis flattened
proc db_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}
proc db_pin_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL"} {
        return [$bterm getNet]
    }
    set slash [string last / $name]
    set inst [db_inst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "targeted: no instance for the pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "targeted: no pin $name"
    }
    return [$iterm getNet]
}

# Record every cell and the pins of every signal net
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set connections [dict create]
foreach net [signal_nets] {
    dict set connections [$net getName] [net_pins $net]
}

# The global router's view of the routed design, so that the nets that change get
# guides of their own among the others
set_routing_layers -signal met1-met5 -clock met3-met5
foreach layer {met1 met2 met3 met4 met5} adjustment {0.0 0.0 0.0 0.0 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
global_route -start_incremental
puts "targeted: incremental global route set up in [expr {[clock seconds] - $start}] s"

# A net's guides as layer, box, via layer and flags, and the same guides given to
# other nets. Each net that the repair splits is later guided by the guides of the
# net it came from, which lie along its route, with a patch at each new buffer.
# Guided afresh by the incremental global route, the new segments went round the
# crowded band above the SRAM row: probe x6's second try laid the segment from
# rast_rsp_data[16]'s driver to a buffer 573 um east of it 4,415 um long, by the
# die's south edge.
proc saved_guides {net} {
    lmap guide [$net getGuides] {
        set box [$guide getBox]
        set via [$guide getViaLayer]
        list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [expr {$via eq "NULL" ? "" : [$via getName]}] [$guide isCongested] [$guide isConnectedToTerm]
    }
}
proc give_guides {net guides} {
    set tech [[ord::get_db] getTech]
    foreach entry $guides {
        lassign $entry layer x0 y0 x1 y1 via congested connected
        set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
        set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::Rect -args $x0 $y0 $x1 $y1] $congested]
        $guide setIsConnectedToTerm $connected
    }
}
set families [dict create]
set patches [dict create]
proc patch_guides {name a b} {
    set margin [expr {10 * $::dbu}]
    set x0 [expr {min([lindex $a 0], [lindex $b 0]) - $margin}]
    set y0 [expr {min([lindex $a 1], [lindex $b 1]) - $margin}]
    set x1 [expr {max([lindex $a 0], [lindex $b 0]) + $margin}]
    set y1 [expr {max([lindex $a 1], [lindex $b 1]) + $margin}]
    foreach layer {met1 met2 met3 met4} via {met2 met3 met4 met5} {
        dict lappend ::patches $name [list $layer $x0 $y0 $x1 $y1 $via 0 0]
    }
}

# SRAM inputs over the antenna ratio, from the round's check
set macro_pins {}
set channel [open $reports/antenna_$round.rpt]
set net_name ""
set pin_name ""
while {[gets $channel line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
        set net_name $name
    } elseif {[regexp {^\s+Pin:\s+(\S+) \((\S+)\)} $line -> name master]} {
        set pin_name [expr {[[[ord::get_db] findMaster $master] isBlock] ? $name : ""}]
    } elseif {[string match "*VIOLATED*" $line] && $pin_name ne ""} {
        dict set macro_pins $pin_name $net_name
    }
}
close $channel
set buffered 0
foreach {pin net_name} $macro_pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
        error "targeted: the antenna report names $pin on $net_name, which the database doesn't hold"
    }

    # Put the buffer 10 um outside the macro's edge that is nearest the pin
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro [$inst getBBox]
    set gap [expr {10 * $dbu}]
    set edges [list \
        [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - $gap - 5 * $dbu}] $y] \
        [expr {[$macro xMax] - $x}] [list [expr {[$macro xMax] + $gap}] $y] \
        [expr {$y - [$macro yMin]}] [list $x [expr {[$macro yMin] - $gap - 3 * $dbu}]] \
        [expr {[$macro yMax] - $y}] [list $x [expr {[$macro yMax] + $gap}]]]
    set best ""
    set nearest ""
    foreach {distance point} $edges {
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set best $point
        }
    }
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    set name "antenna_buffer_${round}_$buffered"
    set buffer [odb::dbInst_create $block $master $name]
    if {$buffer eq "NULL"} {
        error "targeted: $name can't be created"
    }
    $buffer setLocation {*}$best
    $buffer setPlacementStatus PLACED
    dict set families [$net getName] [list $net]
    dict set saved [$net getName] [saved_guides $net]
    patch_guides [$net getName] [list $x $y] $best
    set stub [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $stub
    $iterm connect $stub
    incr buffered
    puts "targeted: $pin gets $name at ([expr {[lindex $best 0] / double($dbu)}], [expr {[lindex $best 1] / double($dbu)}]) um"
}
global_connect
puts "targeted: $buffered SRAM input pins over the antenna ratio get a buffer"

# Nets over the slew or capacitance limit at ss, as the round's extraction reads them
set violators [dict create]
foreach check {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$check -violators -scene ss
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
            set net [db_pin_net $name]
            if {$net ne "NULL"} {
                dict set violators [$net getName] $net
            }
        }
    }
}
puts "targeted: [dict size $violators] nets over the slew or capacitance limit at ss"

# Buffer each violator along its routed wire (flow/route_buffers.py plans where),
# clock nets and the nets that got an antenna buffer above apart
set listing $reports/targeted_nets_$round.txt
set plan_file $reports/targeted_plan_$round.tsv
set channel [open $listing w]
set planned 0
dict for {name net} $violators {
    if {[$net getSigType] eq "CLOCK" || $name in [dict values $macro_pins]} {
        puts "targeted: $name left alone ([$net getSigType])"
        continue
    }
    puts $channel $name
    incr planned
}
close $channel
exec env TARGET_DATABASE=$flow_dir/$::env(ANTENNA_INPUT).odb TARGET_NETS=$listing TARGET_PLAN=$plan_file \
    TARGET_SPACING=$spacing openroad -no_init -exit -python flow/route_buffers.py >@ stdout 2>@ stderr
proc driver_slack {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {[llength $pin]} {
                set slack [get_property $pin slack_max]
                return [expr {$slack eq "INF" ? 1e9 : $slack}]
            }
        }
    }
    return -1e9
}
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set half_width [expr {[$buffer_master getWidth] / 2}]
set new_nets [dict create]
set placed_buffers {}
set port_moves {}
set count 0
set channel [open $plan_file]
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    lassign $fields name number owner x y kind
    set net [$block findNet $name]

    # A buffer at a weak driver adds its delay to the net's paths: only where the
    # driver has 0.3 ns of setup slack
    if {$kind eq "driver"} {
        set slack [driver_slack $net]
        if {$slack < 0.3} {
            puts [format "targeted: %s keeps its driver alone, %.3f ns of setup slack" $name $slack]
            continue
        }
    }
    if {![dict exists $families $name]} {
        dict set families $name [list $net]
        dict set saved $name [saved_guides $net]
    }
    set source [expr {$owner < 0 ? $net : [dict get $new_nets $name/$owner]}]
    # Names carry the round, since a later round adds buffers of its own; an
    # instance that can't be created (a name in use) stops the round
    set buffer [odb::dbInst_create $block $buffer_master "route_buffer_${round}_$count"]
    if {$buffer eq "NULL"} {
        error "targeted: route_buffer_${round}_$count can't be created"
    }
    $buffer setLocation [expr {$x - $half_width}] $y
    $buffer setPlacementStatus PLACED
    set driven [odb::dbNet_create $block "route_buffer_${round}_${count}_net"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $driven
    dict set new_nets $name/$number $driven
    dict lappend families $name $driven
    lappend placed_buffers $buffer $name $x $y
    foreach pin [lrange $fields 6 end] {
        set bterm [$block findBTerm $pin]
        if {$bterm ne "NULL"} {
            $bterm disconnect
            $bterm connect $driven
            lappend port_moves $net $driven $pin
            continue
        }
        set slash [string last / $pin]
        set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
        $iterm disconnect
        $iterm connect $driven
    }
    incr count
}
close $channel

# A port's net keeps the port's name. The netlist names a port's wire by the port,
# so a net of the port's name on the driver's side joins the buffer's input to its
# output there: probe x6's first netlist had 37 such loops on its outputs
# (rast_rsp_data, m_axi_araddr), and sign-off's structure, rtl and gate-level
# checks failed on them while the layout passed DRC and LVS.
set renamed 0
foreach {source driven port} $port_moves {
    if {[$source getName] eq $port} {
        $source rename "route_source_${round}_$renamed"
        $driven rename $port
        incr renamed
    }
}
global_connect
puts "targeted: $count buffers along the routed wires of $planned nets, $renamed port nets renamed"
estimate_parasitics -placement
report_routed "round $round, after the targeted repair, changed nets estimated"

# Legalize the new and resized cells alone, every other placed cell locked
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $name
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_legal "targeted: round $round" $reports/antenna_placement_$round.json
incr changed_cells [llength $changed]
puts "targeted: round $round: [llength $changed] cells new or resized,\
    [expr {[llength [$block getInsts]] - [dict size $placed]}] added"

foreach {buffer name x y} $placed_buffers {
    patch_guides $name [list $x $y] [$buffer getLocation]
}

# Remove the wires of each net whose pins changed or whose cells moved, and guide
# it again
set touched [dict create]
foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name] || [dict get $placed $name] eq \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set touched_nets [dict size $touched]
set start [clock seconds]
set iterations 0
if {[info exists ::env(ANTENNA_TARGETED_ITERATIONS)] && $::env(ANTENNA_TARGETED_ITERATIONS) ne ""} {
    set iterations $::env(ANTENNA_TARGETED_ITERATIONS)
}
global_route -end_incremental -congestion_iterations $iterations -allow_congestion
puts "targeted: round $round: wires of $touched_nets nets removed and guided again in\
    [expr {[clock seconds] - $start}] s"
set guided 0
dict for {name nets} $families {
    foreach net $nets {
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        give_guides $net [dict get $saved $name]
        give_guides $net [dict get $patches $name]
        incr guided
    }
}
puts "targeted: $guided nets of [dict size $families] split nets guided by the guides of the net they came from"
report_routed "round $round, after the targeted repair, changed nets estimated"
