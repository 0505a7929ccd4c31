Runs
====

Each row is one run of the flow or of the checks that decided something. Timing is setup at ss_100C_1v60 with maximum RC in the functional mode, worst negative slack (WNS) and total negative slack (TNS). Hold is not timed before the clock tree. Figures that rest on the SRAM's typical-only view, derated 10%, are estimates. The records beside this table give the tool's own lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - p1
     - 4236a00
     - detailed placement, global-route estimate
     - -7.927
     - -2,055 (placement parasitics, where WNS is -4.156)
     - not timed
     - 56
     - not routed
     - 772,481
     - ``p1-first-placement.rst``
   * - p2
     - 95a3561
     - detailed placement, placement parasitics
     - -4.594
     - -1,047
     - not timed
     - not routed
     - not routed
     - 891,291 including taps
     - ``p2-placement.rst``
   * - p3
     - 5db2893
     - detailed placement, placement parasitics
     - -2.593
     - -1,092
     - not timed
     - not routed
     - not routed
     - 891,980 including taps
     - ``p3-placement.rst``
   * - p4
     - 293db8f
     - detailed placement, placement parasitics
     - -2.593
     - -1,064
     - not timed
     - not routed
     - not routed
     - not recorded
     - ``p8-placement.rst``
   * - p6
     - bce1543
     - detailed placement, placement parasitics
     - -2.367
     - -432
     - not timed
     - not routed
     - not routed
     - not recorded
     - ``p8-placement.rst``
   * - p7
     - b90eee8
     - detailed placement, placement parasitics
     - -1.842
     - -579
     - not timed
     - not routed
     - not routed
     - not recorded
     - ``p8-placement.rst``
   * - p8
     - f2bc55c
     - detailed placement, placement parasitics
     - +0.556
     - 0
     - not timed
     - not routed
     - not routed
     - 740,226
     - ``p8-placement.rst``
   * - f2
     - bce1543
     - testbench and mutants on the RTL, four-state check, scan shift script
     - 
     - 
     - 
     - 
     - 
     - 
     - ``f2-function.rst``
   * - r1
     - f2bc55c (flow of 2026-12-21)
     - scan stitching, clock tree, global and detailed route, fill, GDS, full sign-off run
     - -0.734 (routed, extracted)
     - -1.026
     - -0.124 (tt)
     - 69 tracks at SRAM edges
     - 25,065 router markers, 6,205 DRC markers, 757 LVS shorts, 871 antenna nets
     - 740,226 placed (p8)
     - ``r1-first-route.rst``
   * - p9
     - 2ee4c09 (``LANE_FENCES=1``, free maps spread with their lanes)
     - detailed placement, placement parasitics
     - -2.263
     - not read (21 endpoints)
     - not timed
     - not routed
     - not routed
     - 
     - ``p10-lane-fences.rst``
   * - p10
     - 2ee4c09 (``LANE_FENCES=1``)
     - clock tree, global-route probe
     - -0.774 at placement, -0.323 after the tree
     - -0.9 after the tree
     - -0.088 (ff, after the tree)
     - 72,505 (probe), 33,115 outside the SRAMs
     - not routed
     - 
     - ``p10-lane-fences.rst``
   * - p11
     - 2ee4c09 (``PLACE_DENSITY=0.4``)
     - clock tree, global-route probe
     - +0.040 after the tree
     - 0
     - +0.050 (ff, after the tree)
     - 23,512 (probe), 5,947 outside the SRAMs
     - not routed
     - 
     - ``p10-lane-fences.rst``
   * - p12
     - 2ee4c09 with ``-routability_driven``
     - clock tree, global-route probe
     - as p8
     - as p8
     - as p8
     - 24,158 (probe, as p8), 5,069 outside the SRAMs
     - not routed
     - 
     - ``p10-lane-fences.rst``
   * - p13
     - 913db83 with a 140 um read channel and a 200 um gap
     - clock tree, global-route probe
     - +0.123 after the tree
     - 0
     - +0.050 (ff, after the tree)
     - 11,552 (probe), 2,299 outside the SRAMs
     - not routed
     - 
     - ``p14-channels.rst``
   * - p14
     - 913db83
     - clock tree, global-route probe
     - +0.049 after the tree
     - 0
     - +0.050 (ff, after the tree)
     - 7,462 (probe), 789 outside the SRAMs
     - not routed
     - 
     - ``p14-channels.rst``
   * - r2
     - 7d54fc7
     - ``make signoff`` from a clean checkout: layout as r1, full sign-off run, the project's checks
     - -0.734 (routed, extracted)
     - -1.026
     - -0.124 (tt)
     - 69 tracks at SRAM edges
     - 25,065 router markers, 6,224 DRC markers, 757 LVS shorts, 871 antenna nets
     - 785,466 (sign-off's count, 70,425 cells)
     - ``r2-clean-rebuild.rst``
   * - r3
     - 913db83
     - wider channels, balanced clock tree, global and detailed route, fill, GDS, sign-off without function, DRC and LVS
     - +0.145 (routed, extracted)
     - 0
     - +0.017 (ff)
     - 0
     - 17,472 router markers, 810 antenna nets; DRC and LVS not run
     - 785,746 (sign-off's count, 70,300 cells)
     - ``r3-route.rst``
   * - p15
     - cb1936e
     - r3's placement through the new spare stage and the clock tree, floorplan check
     - +0.003 after the tree
     - 0
     - +0.048 (ff, after the tree)
     - not routed
     - not routed
     - 767,950
     - ``r3-route.rst``
   * - s1
     - c54dcb0
     - synthesis and detailed placement at 4 and at 8 lanes, placement parasitics
     - -0.192 (4 lanes), -0.105 (8 lanes)
     - -0.227, -0.165
     - not timed
     - not routed
     - not routed
     - 688,909 (4 lanes), 747,747 (8 lanes)
     - ``s1-lane-count.rst``
   * - p16
     - c54dcb0 and r3's netlist, scratch placement script
     - global placement with units seeded into their regions, stopped at 42% overflow
     - not timed
     - not timed
     - not timed
     - 33,229 outside the SRAMs (probe)
     - not routed
     - not recorded
     - ``p16-seeded-placement.rst``
   * - p17
     - 5877563, ``PLACE_DENSITY=0.3``
     - detailed placement, placement parasitics, global-route probe
     - -0.541
     - -0.935
     - not timed
     - 1,273 outside the SRAMs (probe; 1,551 at density 0.5)
     - not routed
     - 708,730
     - below
   * - m2
     - f7fe21a (clock tree), 22b7ee0 (global route)
     - global route with repair, stopped with GRT-0232 in the antenna repair's incremental route
     - -1.774 on global-route wires (+0.072 after the clock tree, placement parasitics)
     - -12.8
     - -0.408 at ss on global-route wires (+0.050 at ff after the clock tree)
     - 0
     - not routed
     - 691,240 as placed
     - ``m2-clock-and-route.rst``
   * - m2r
     - 1dbd70e
     - global route of m2 without repair, detailed route to no marker, then 7,215 antenna diodes and a second route stopped
     - -1.774 on global-route wires
     - -12.8
     - -0.408 at ss on global-route wires
     - 0
     - 0 router markers after 15 rounds, then 957 antenna nets; 6,684 markers after eight rounds of the route after the diodes
     - 691,240 as placed
     - ``m2-clock-and-route.rst``
   * - m3
     - 4fac085
     - m2's clock tree, global route with antenna repair on its guides, detailed route (0 markers after the first pass), two rounds of antenna diodes after it; ECO stage
     - -1.942 routed and extracted before the ECO stage's repair
     - -22.1
     - -0.875 at ss
     - 0 after 4,237 diodes
     - 226 router markers and 42 antenna nets after the antenna rounds
     - 691,240 as placed, before the diodes
     - ``m3-route.rst``
   * - m3n
     - 4fac085
     - m3's route through the final stage and GDS without the ECO stage, full sign-off run, clock report, hub report, release path, scan shift
     - -1.973 (sign-off)
     - 
     - -0.873 at ss, -0.715 at tt, -0.521 at ff
     - 0 (m3)
     - 194 markers and 76 shorts in sign-off, 46 DRC markers (m1.2 18, m2.2 17, m1.7 6, m2.7 2, m3.2 1 beside bank 2's SRAM, npc.2 2 at x 1,923 um, y 2,011 um and x 1,721 um, y 796 um), 10 LVS shorts, 42 antenna nets
     - 
     - ``m3-route.rst``
   * - m3nb
     - cc583c6
     - the B step from m3n: spare-cell edit, route of the touched nets refused in every attempt; checks by hand on the refused routes
     - 
     - 
     - 
     - 
     - 27 to 57 markers on the touched nets against 0
     - no cell added
     - ``m3nb-b-step.rst``
   * - h_clk
     - 4fac085 (flow), 2acb086 (the fix)
     - global routes of m2's clock tree with one setting changed at a time
     - -0.376 on global-route wires, resistance-aware
     - -0.5
     - -0.154 at ss
     - 0
     - not routed
     - 
     - ``h_clk-clock-layers.rst``
   * - m4
     - 2acb086
     - m2's clock tree, resistance-aware global route with 5,405 diodes, detailed route
     - -1.310 on global-route wires after the diodes
     - -2.8
     - -0.000 at ss, -0.122 at ff on global-route wires
     - 0
     - 0 markers after the first pass of 17 rounds (3,011 s on 6 threads) and 304 antenna nets; 38 markers and 81 antenna nets after the first antenna round (3,530 diodes, 4,168 s); the second round (1,088 diodes) stood at 75 markers after 11 rounds when the session ended, and wrote no database
     - 
     - ``h_clk-clock-layers.rst``
   * - m3 ECO
     - fa325c5
     - the ECO stage's route on m3, resumed from its placed database, then one antenna round
     - +0.065 on the repair's estimate
     - 
     - +0.080 on the estimate
     - 
     - 346 markers after 16 rounds (10,587 s on 7 threads) against 226 before, 191 antenna nets against 42; stopped during its antenna round's route, since m4 was ahead
     - 
     - ``m4-route.rst``
   * - m4e
     - fa325c5 (route), 1be2100 (final stage)
     - m4's route (no antenna round), the ECO stage with the route's antenna repair, final stage, GDS, full sign-off run, clock report at ss, hub report
     - -0.910 (sign-off)
     - -16.61
     - met at ss, -0.087 at tt, -0.099 at ff
     - 0
     - 90 router markers; sign-off: 29 shorts, 24 DRC markers, 8 LVS shorts and 1 open (clock_register_0_net), 236 antenna nets; core_clk insertion 3.772 ns at ss, port-register skew 0.520 ns
     - 
     - ``m4-route.rst``
   * - m4b
     - 1be2100
     - a second ECO round on m4e's ECO database
     - -0.170 on the first extraction, with 356 nets unrouted
     - -0.525
     - met at ss, -0.091 at ff
     - 
     - the router stopped on the open clock net (DRT-0206) after four rounds; no database
     - 
     - ``m4-route.rst``
   * - m4r
     - 55033da
     - the reroute stage on m4's ECO database for clock_register_0_net
     - 
     - 
     - 
     - 
     - 90 markers before, 25 after 16 rounds (3,164 s on 4 threads)
     - 
     - ``m4-route.rst``
   * - m4b2
     - 55033da
     - a second ECO round on m4r's database, final stage, GDS, full sign-off run
     - -0.376 (sign-off)
     - -0.42
     - met at ss, tt and ff
     - 
     - 12 router markers; sign-off: 5 shorts, 11 DRC markers (8 on the open net's stubs), LVS 3 shorts and the trunk net clock_register_0_net open again (parasitics fails), 83 antenna nets, 1,314 slew pins
     - 
     - ``m4-route.rst``
   * - h_bt
     - a386918
     - the release-path report on m3nb's refused B route and on m3n
     - 
     - 
     - 
     - 
     - 
     - 
     - ``m3nb-b-step.rst``
   * - h_npc
     - d8467d9
     - npc.2 table from the library, final stage on m3n, DRC only
     - 
     - 
     - 
     - 
     - npc.2 from 2 to 1 (45 DRC markers)
     - 
     - the commit message
   * - h_b4
     - 6e0d15f
     - B-step route attempts on m3n with released neighbours
     - 
     - 
     - 
     - 
     - 0 markers on 140 routed nets in the best attempt, refused for one new antenna net
     - 
     - ``m3nb-b-step.rst``
   * - h_clk2
     - 8afd580
     - tree and global route from m2's placement, far zones on the root
     - -0.863 on global-route wires after the diodes (new session)
     - -1.8
     - -0.083 at ff
     - 0
     - not routed; insertion 3.438 ns at ss on the global route's wires
     - 
     - ``h_clk-clock-layers.rst``
   * - n1
     - 65643d2
     - the flow from an empty build folder; global route stopped with GRT-0183 in the antenna repair, after GRT-0273 dropped the trunk rule
     - -2.844 on global-route wires before the diodes
     - -21.6
     - -0.211 at ss, -0.213 at ff on global-route wires
     - 28 (12 away from the SRAMs)
     - not routed
     - 
     - ``n1-clean-build.rst``
   * - n2
     - 67b4a57
     - n1 again from its placement, with no non-default rule; the antenna repair on the guides finished (5,013 diodes, 27 tracks of overflow, 14 away from the SRAMs), then the stage stopped on EST-0005 in its own report
     - 
     - 
     - 
     - 
     - 
     - 
     - ``n1-clean-build.rst``
   * - n3
     - e7e0f4d
     - n2's global route again, database written before the report; the detailed route refused the guides (DRT-0352)
     - 
     - 
     - 
     - 27 (14 away from the SRAMs, on met4 beside the core_clk pin)
     - not routed
     - 
     - ``n1-clean-build.rst``
   * - h_pin
     - 203819f
     - clock tree with the drivers spread beside the pin (8 um), global route; the detailed route refused the guides (DRT-0352)
     - 
     - 
     - 0.050 at ff after the tree (placement parasitics)
     - 23 after the diodes (1 away from the SRAMs; 22 at their edges)
     - not routed
     - 
     - ``n1-clean-build.rst``
   * - n4
     - 29d128d, 10d6ea7, 168e59b
     - every stage from an empty build folder; global route with 30 rounds (26 tracks, 23 after the diodes), then it100's global route, the detailed route and the ECO, whose route session ended on a stray return after writing its database, which make then deleted
     - -3.017 on the 30-round global route's wires; -0.859 routed and extracted before the ECO, -1.576 after it
     - -3.3 before the ECO, -4.4 after it
     - -0.207 at ss and -0.179 at ff before the ECO; met at both after it (0.326 and 0.027)
     - 0 (it100's route)
     - 1 router marker and 269 antenna nets after the detailed route; 116 markers and 64 antenna nets after the ECO
     - 
     - ``n4-route.rst``
   * - it100
     - 10d6ea7 (same setting)
     - n4's global route from its clock tree database with 100 rip-up rounds, and the antenna repair
     - -0.360 before the diodes, -1.017 after (global-route wires)
     - -3.1 after the diodes
     - -0.029 at ss, -0.118 at ff after the diodes
     - 0 before and after 5,085 diodes
     - not routed here
     - 
     - ``n4-route.rst``
   * - n5
     - 168e59b, df2dd95
     - ``make signoff JOBS=6`` from a clean checkout; stopped once after global route on a dropped line, then ran on to the ECO stage, where it was stopped
     - 
     - 
     - 
     - 0 before and after the diodes
     - 1 router marker and 269 antenna nets after the detailed route, as n4
     - 
     - ``n4-route.rst``
   * - n6
     - 8645d8d
     - every stage from an empty build folder on a new machine, through the ECO (whole design routed again), GDS and ``signoff run``; clock, hub, scan and floorplan scripts on the final database
     - -0.360 on the global route's wires, -1.073 routed and extracted before the ECO, -1.861 in sign-off
     - -9.6 in sign-off
     - met at every corner in sign-off (0.025 at worst)
     - 0 before and after the diodes
     - 0 router markers after the detailed route, 94 after the ECO; sign-off DRC m1.2 15, m2.2 5, 9 LVS shorts, 225 antenna nets
     - 774,840 (sign-off)
     - ``n6-signoff.rst``
   * - n6b
     - 8645d8d
     - ``make b-step`` on n6's final database: the spare-cell edit, then route attempts of the touched nets, stopped at the start of the fourth
     - 
     - 
     - 
     - 
     - 42 markers on the routed nets in attempt 1, 214 in attempt 2, 513 in attempt 3; every attempt refused, the fourth stopped at its start
     - 
     - ``n6-signoff.rst``
   * - n7
     - 065f9b6, fast-forwarded to b393714 before its ECO stage
     - ``make signoff`` from a clean clone: every stage, sign-off, the project's scripts, the views and the B step (262 minutes)
     - -0.732 (sign-off, 3 endpoints)
     - -1.557 (sign-off)
     - 0.051 at ff
     - 0
     - 7 rule markers, 4 shorts; DRC m1.2 3; LVS 3 shorts, all among u_regs cells at x 1,946 to 1,963 um, y 1,323 to 1,334 um
     - 773,526
     - ``n7-signoff.rst``
   * - n7b
     - b393714
     - the B step inside n7's ``make signoff``: the spare-cell edit, then four route attempts, all refused
     - 
     - 
     - 
     - 
     - 11, 16, 98 and 192 markers on the routed nets
     - 
     - ``n7-signoff.rst``
   * - n6c
     - 6dc6be6
     - a second ECO round on n6's final database (``flow/eco.tcl`` with ``ECO_REROUTE_ALL=0``), stopped at the start of its route
     - -0.583 on the stage's view after its antenna repair, where sign-off read -1.861 on the same database
     - -0.794
     - -0.001 at ff
     - 
     - not routed
     - 
     - ``n7-signoff.rst``
   * - n6d
     - b393714
     - the ECO stage with its antenna repair after the timing, on n6's detailed route, stopped in its route's 14th round (230 markers after the 13th)
     - -1.933 before any edit, +0.070 after the setup repair (stage's extraction; n6's own ECO read -1.073 there)
     - -9.487 before any edit
     - -0.165 at ff before any edit
     - 
     - not finished
     - 
     - ``n7-signoff.rst``
   * - p17a
     - 8645d8d with the reader's 112 port flops moved beside the rasterizer pins
     - scan stitching, then the clock tree, where it was stopped
     - -4.249 (placement parasitics)
     - -261.1
     - not timed
     - not routed
     - not routed
     - 
     - ``p17-reader-port.rst``
   * - p17b
     - as p17a, with the 750 gates between the pins and those flops, to one spot
     - global route (100 rounds)
     - -2.074 at placement, -0.103 after the clock tree's repair
     - -4.8 at placement
     - 0.050 at ff after the tree's repair
     - 11,226 around the moved cells
     - not routed
     - 
     - ``p17-reader-port.rst``
   * - p17c
     - as p17b, into a box at 35% density below the pointer SRAM (``READER_PORT_BOX=1``)
     - global route (100 rounds)
     - +0.313 at placement, +0.274 after the clock tree's repair
     - 0.0
     - 0.050 at ff after the tree's repair
     - 63, at the SRAMs' edges and in the gap; demand 820,542
     - not routed
     - 
     - ``p17-reader-port.rst``
   * - p17d
     - as p17c, with the drain scan's multiplexer over the served flops (``READER_PORT_BOX=2``)
     - global route (100 rounds)
     - +0.494 at placement, +0.111 after the clock tree's repair
     - 0.0
     - 0.049 at ff after the tree's repair
     - 703, most of it at the box; demand 830,921
     - not routed
     - 
     - ``p17-reader-port.rst``
   * - p18
     - as n6, with the register port's reg_clk logic moved to the west edge (``REGPORT_WEST=1``)
     - clock tree, then the global-route probe
     - +0.027 after the clock tree's repair
     - 0.0
     - 0.050 at ff after the tree's repair
     - probe 14,838 against n6's 10,490 (demand 727,841 against 643,328)
     - not routed
     - 
     - ``p18-register-port.rst``
   * - p19a
     - 065f9b6 with ``PDN_MET4_PITCH=27.14``, n6's grid
     - as n6 from its power grid, with a partial blockage of 70% over the top row's street between columns 2 and 3 (``STREET_DENSITY=70``); clock tree, then the global-route probe
     - +0.004 after the clock tree's repair
     - 0.0
     - 0.048 at ff after the tree's repair
     - probe 13,978 against n6's 10,490; hot spot 0 against 166
     - not routed
     - 
     - ``p19-street-and-grid.rst``
   * - p19b
     - 065f9b6 with ``PDN_MET4_PITCH=27.14``, n6's grid
     - as p19a at 50% (``STREET_DENSITY=50``)
     - -0.015 after the clock tree's repair
     - -0.0
     - 0.053 at ff after the tree's repair
     - probe 15,316; hot spot 0
     - not routed
     - 
     - ``p19-street-and-grid.rst``
   * - p19c
     - 065f9b6 with ``PDN_MET4_PITCH=27.14``, n6's grid
     - as n6, placed routability-driven (``PLACE_ROUTABILITY=1``)
     - +0.027 after the clock tree's repair
     - 0.0
     - 0.050 at ff after the tree's repair
     - probe 10,490, the same placement as n6's
     - not routed
     - 
     - ``p19-street-and-grid.rst``
   * - p19d
     - 065f9b6
     - as n6 from its floorplan, with met4 straps every 27.14 um (``PDN_MET4_PITCH=54.28``, now the default)
     - +0.027 after the clock tree's repair
     - 0.0
     - 0.050 at ff after the tree's repair
     - probe 9,137; hot spot 51
     - not routed
     - 
     - ``p19-street-and-grid.rst``
   * - p19e
     - 065f9b6
     - as p19d with met4 straps every 40.71 um (``PDN_MET4_PITCH=81.42``)
     - +0.027 after the clock tree's repair
     - 0.0
     - 0.050 at ff after the tree's repair
     - probe 8,929; hot spot 35
     - not routed
     - 
     - ``p19-street-and-grid.rst``
   * - p20
     - b393714 with ``READER_PORT_BOX=1``
     - as n7 from its power grid, with the reader's port logic in a box beside the rasterizer pins; global route (100 rounds)
     - +0.274 after the clock tree's repair
     - 0.0
     - 
     - 40 after 100 rounds (2,354 s), 8 away from the SRAMs' edges
     - not routed
     - 
     - ``n7-signoff.rst``
   * - a1
     - d321b5e (scripts), n7's clock-tree database
     - global route with met1 and met2 kept back 0.3 and 0.15 (``GROUTE_ADJUSTMENTS``), antenna repair, then detailed route (8 threads)
     - -0.352 on the global route's wires after the antenna repair
     - -0.6
     - -0.006 at ff on those wires
     - 0 after 18 rounds; 241 detoured nets, 238 mm beyond their half perimeters
     - 30 router markers after the detailed route (2,613 s)
     - 
     - ``a1-route-detours.rst``
   * - a2
     - b393714, n7's clock-tree database
     - global route as n7 with ``-critical_nets_percentage 10`` (``GROUTE_ARGS``)
     - -0.934 after the antenna repair, as n7
     - 
     - 
     - 0 after 24 rounds; the same route as n7's
     - not routed
     - 
     - ``a1-route-detours.rst``
   * - g1
     - d321b5e, n7's scan database
     - floorplan with a row gap of 350 um (``FLOORPLAN_GAP=350``) through global route
     - -10.208 after the antenna repair (6,365 diodes in 6,654 s)
     - -54.4
     - 
     - 0 after 24 rounds; 488 detoured nets, 551 mm
     - not routed
     - 
     - ``a1-route-detours.rst``
   * - g2
     - d321b5e, n7's scan database
     - as g1 with a gap of 450 um (``FLOORPLAN_GAP=450``)
     - 
     - 
     - 
     - 397 after 100 rounds (1,735 s)
     - not routed
     - 
     - ``a1-route-detours.rst``
   * - d1
     - d321b5e, n7's scan database
     - as n7 at 40% placement density (``PLACE_DENSITY=0.40``) through global route
     - 
     - 
     - 
     - stopped by hand at round 63 of 100
     - not routed
     - 
     - ``a1-route-detours.rst``
   * - n8
     - d321b5e
     - ``make signoff`` from a clean clone: every stage, sign-off, the project's scripts, the views and the B step
     - +0.082 (sign-off)
     - 0.0
     - 0.062 at ff
     - 0
     - 8 rule markers, 2 shorts, DRC via4.2 1, LVS 1 short, all on u_reader/net4667 at bank 1's SRAM
     - 767,625
     - ``n8-signoff.rst``
   * - e4
     - a2007b0 on n7's detailed route
     - ECO stage with the port registers' clock delay buffers, stopped by hand at its route session (4 threads)
     - -1.183 before repair
     - -10.380
     - 
     - 
     - not routed
     - 
     - ``n8-signoff.rst``
   * - e5
     - a2007b0 on n8's detailed route
     - ECO stage with the clock delay buffers and the incremental global route (7 threads), stopped by hand at round 9 of its route for cores
     - +0.027 before repair
     - 0.0
     - 
     - 347 detoured nets in its guides, 373 mm
     - 222 router markers at round 9
     - 
     - ``n8-signoff.rst``
   * - e6
     - 61b80bc on n8's detailed route
     - ECO stage with the clock delay buffers and one global route of the whole edited design (7 threads), final stage, GDS, sign-off
     - +0.186 (sign-off)
     - 0.0
     - 0.036 at ff
     - 339 detoured nets in its guides, 331 mm
     - 0 router markers after the ECO's route; sign-off: no rule marker, DRC and LVS clean; 535 antenna nets
     - 767,635
     - ``n8-signoff.rst``
   * - r9
     - cfd9182
     - ``make signoff`` from a clean clone: every stage, sign-off, the project's scripts, the views and the B step
     - +0.186 (sign-off)
     - 0.0
     - 0.036 at ff
     - 0
     - 0 router markers; sign-off: no rule marker, DRC and LVS clean; 535 antenna nets
     - 767,635
     - ``r9-signoff.rst``
   * - r11
     - 3caa5f9 in r9's clone (stages through the ECO kept by their stamps)
     - antenna stage, final stage, GDS and sign-off; stopped by the session at its clock report
     - +0.175 (sign-off)
     - 0.0
     - 0.031 at ff
     - 0
     - 0 router markers; DRC and LVS clean; 80 antenna nets; 615 slew pins at ss
     - 775,768
     - ``r9-signoff.rst``
   * - r12
     - e567146 from a clean clone through the ECO, then 7352c32 in the same clone
     - ``make signoff``: every stage, the antenna stage with two rounds, sign-off, the project's scripts, the views and the B step
     - +0.105 (sign-off)
     - 0.0
     - 0.033 at ff
     - 0
     - 0 router markers; sign-off: no rule marker, DRC and LVS clean; 50 antenna nets; 761 slew pins at ss
     - 778,768
     - ``r12-signoff.rst``
   * - r10
     - cdf82e5, then 38fe63f in the same folder
     - ``make signoff`` from a clean clone (7 threads); the ECO stage stopped in the global router (GRT-0183, then GRT-0187 after 38fe63f)
     - -0.006 before the ECO's repair
     - -0.006
     - 
     - 
     - 28 router markers and 281 antenna nets after the detailed route
     - 
     - ``e8-eco-repair-and-antennas.rst``
   * - e7
     - cdf82e5's ECO without its hold repair and with an antenna repair on its global route, on n8's detailed route
     - ECO stage to the start of its route session (7 threads), stopped by hand
     - -0.366 on the global route's estimate
     - -0.7
     - -0.539 at ss on that estimate
     - 
     - not routed
     - 
     - ``e8-eco-repair-and-antennas.rst``
   * - e8
     - as e7, with the hold repair, on n8's detailed route
     - ECO stage (7 threads), final stage and GDS; not signed off
     - +0.210 (stage's extraction)
     - 0.0
     - -0.734 at ss, -0.462 at ff (a clock net rerouted by the antenna repair)
     - 0
     - 0 router markers; 237 antenna nets; 195 slew pins at ss
     - 
     - ``e8-eco-repair-and-antennas.rst``
   * - x1
     - probe on e6's ECO database
     - antenna repair on the detailed route (3,250 diodes) and a route, stopped by DRT-1231
     - 
     - 
     - 
     - 
     - 
     - 
     - ``e8-eco-repair-and-antennas.rst``
   * - x2
     - probe on e6's ECO database
     - as x1, with the wires of the DRT-1231 net removed and the route started again (4 threads)
     - 
     - 
     - 
     - 
     - 0 router markers in 2,578 s; 80 antenna nets of 535
     - 
     - ``e8-eco-repair-and-antennas.rst``
   * - x3
     - 7d06642 (session scripts before its hold repair) on r12's detailed route
     - antenna stage with the round's slew repair (7 threads): round 1 and the start of round 2, stopped in round 2's route for cores
     - -2.273 at round 2's extraction (+0.088 before round 1)
     - 
     - -0.238 at ff (estimate)
     - 4,886 nets guided again, GRT-0115
     - 9 router markers after round 1 (u_reader/net4667 at an SRAM's edge); 219 antenna nets; 799 slew pins at ss, from 2,267
     - 
     - ``x3-antenna-round-slew-repair.rst``
   * - x4
     - 7352c32 with the knob ECO_MAX_WIRE_LENGTH (800) on r12's detailed route
     - ECO stage (7 threads); stopped in the antenna stage's first route
     - -0.255 (own extraction)
     - 
     - -0.109 at ff
     - 0
     - 0 router markers; 558 antenna nets after the ECO; 619 slew pins at ss (r12's ECO: 703)
     - 
     - ``x4-eco-wire-length.rst``
   * - x5
     - 7352c32 on r12's antenna database
     - one more antenna round (7 threads, 605 s)
     - 
     - 
     - 
     - 
     - 0 router markers; 50 antenna nets to 47
     - 
     - ``r12-signoff.rst``
   * - x6
     - 2cb181e to d09e395 on r12's antenna database
     - targeted rounds (8 threads; tries 1 to 4 of round 1, then the committed rounds 1 to 4), final stage, GDS and sign-off (4 jobs)
     - +0.103 (sign-off)
     - 
     - 0.030
     - 0
     - 0 router markers; 4 antenna nets of 50; 6 slew pins at ss of 761 (clock trunk only); sign-off 26 passed, record failed on one figure
     - 
     - ``x6-targeted-rounds.rst``
   * - f4
     - 24500e7
     - testbench, coverage and mutants on the 4-lane RTL, and the 8-lane testbench run
     - 
     - 
     - 
     - 
     - 
     - 
     - below
   * - f1
     - f000748
     - testbench, coverage and mutants on the RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - ``f1-function.rst``
   * - c1
     - f9e3519
     - CI from a clean clone: function checks, synthesis to detailed placement, early sign-off, floorplan check
     - 
     - 
     - 
     - 
     - 
     - 
     - below
   * - c2
     - 931a2dc
     - CI from a clean clone: function checks, four-state check and its bad input, synthesis to detailed placement, early sign-off, floorplan check
     - 
     - 
     - 
     - 
     - 
     - 
     - below
   * - c3
     - 913db83
     - CI from a clean clone, as c2
     - 
     - 
     - 
     - 
     - 
     - 
     - below
   * - c4
     - 61c9b87
     - CI from a clean clone, as c2
     - 
     - 
     - 
     - 
     - 
     - 
     - below
   * - c5
     - 4eec2d8
     - CI from a clean clone: as c2, with the 8-lane testbench run and the street-copy check and its bad input
     - 
     - 
     - 
     - 
     - 
     - 
     - below
   * - c6
     - 1a8361c
     - CI from a clean clone, as c5
     - 
     - 
     - 
     - 
     - 
     - 
     - below
   * - c7
     - 9b480de
     - CI from a clean clone, as c5, with the B-step testbench run
     - 
     - 
     - 
     - 
     - 
     - 
     - below
   * - c8
     - 01edf2c
     - CI from a clean clone, as c5
     - 
     - 
     - 
     - 
     - 
     - 
     - below
   * - c9
     - a8d1572
     - CI from a clean clone, as c5
     - 
     - 
     - 
     - 
     - 
     - 
     - below
   * - c10
     - 80ee414
     - CI from a clean clone, as c5
     - 
     - 
     - 
     - 
     - 
     - 
     - below
   * - c11
     - 3688f7a
     - CI from a clean clone, as c5
     - 
     - 
     - 
     - 
     - 
     - 
     - below
   * - c12
     - 28b8dfd
     - CI from a clean clone, as c5
     - 
     - 
     - 
     - 
     - 
     - 
     - below
   * - c13
     - 4248604
     - CI from a clean clone, as c5
     - 
     - 
     - 
     - 
     - 
     - 
     - below
   * - r14
     - 8e73f4f from a clean clone through the ECO, then 13a8358 in the same clone
     - ``make signoff`` through the ECO; the antenna stage stopped on a padding check, restarted, and stopped during its first route as the session ended
     - -0.481 (ECO's extraction)
     - -1.0
     - -0.029 at ff on that extraction
     - 0
     - 6 markers after the detailed route, 0 and 570 antenna nets after the ECO's route
     - 
     - ``r14-x7-lists-full-rtl.rst``
   * - x7
     - 13a8358's timing stage on r14's ECO database (8e73f4f)
     - timing stage (3 threads), final stage, GDS and sign-off; no antenna stage
     - +0.055 (sign-off)
     - 0.0
     - 0.049 at ff
     - 0
     - 0 router markers; DRC and LVS clean; 571 antenna nets; 1,145 slew pins at ss
     - 772,780
     - ``r14-x7-lists-full-rtl.rst``
   * - r15
     - r14's clean clone of 8e73f4f through the ECO; antenna stage of ceba0c0, resumed at round 3 with 39517f4; timing stage onward at 39517f4
     - ``make signoff`` through sign-off, the project's checks, views and the B step
     - +0.132 (sign-off)
     - 0.0
     - 0.051 at ff
     - 0
     - one met2 short (routing and LVS fail), DRC clean; 3 antenna nets; 70 slew pins at ss
     - 790,640
     - ``r15-signoff.rst``
   * - x8, x8b, x9, x10
     - r15's databases with 39517f4's timing stage (x8), with a timing stage that lays the marked nets again (x8b, x10) or with net4638 laid again alone (x9)
     - timing stage or one route, on copies
     - x8: +0.083 (extraction)
     - 
     - x8: 0.052 at ff
     - 0
     - x8: the short kept; x8b: 8 markers after 5 iterations, stopped; x9: no marker after 12 iterations; x10: the short kept after its first round, no marker after its second (setup +0.140 ns at ss on its extraction)
     - 
     - ``r15-signoff.rst``
   * - r16
     - r15's clone through the antenna stage; timing stage onward at 97c839f (the seventh start of the stage); sign-off again at ae71fe7 with ``--record``
     - ``make signoff`` through sign-off, the project's checks, views and the B step
     - +0.165 (sign-off)
     - 0.0
     - 0.050 at ff
     - 0
     - 0 router markers, shorts or opens; DRC and LVS clean; 0 antenna nets; 0 slew pins; clock report FAIL at ss (insertion delay 4.008 ns)
     - 791,285
     - ``r16-signoff.rst``
   * - bx2
     - 62e9c31's B route on r15's final database, outside the tree
     - B step, final stage, GDS; sign-off's frozen, routing and LVS checks
     - 
     - 
     - 
     - 
     - route accepted at attempt 2, no overlap of a routed net with another net; routing and LVS read only the A step's short
     - 
     - ``r16-signoff.rst``
   * - x11
     - d5d00d1's timing stage (one buffer a clock net) on r15's antenna database, in a clone of r16's folder
     - timing stage, final stage, GDS, clock report at ss; no sign-off
     - +0.151 (extraction)
     - 
     - 0.050 at ff
     - 0
     - 0 router markers; 1 antenna net left after three rounds; insertion delay 3.811 ns at ss; reverted by 5451016
     - 
     - ``r16-signoff.rst``
   * - x12
     - the six detoured express nets of r15's antenna database laid again along 0b4a2de's straight corridors, on a copy
     - one detailed route (8 threads), clock report at ss; no sign-off
     - 
     - 
     - 
     - 0
     - 0 router markers; the six nets 1,153 to 1,670 um (before 2,162 to 3,060 um); insertion delay 3.414 ns at ss (3.544 ns before)
     - 
     - ``r17-signoff.rst``
   * - r17
     - r16's flow folder through the antenna stage, in a fresh clone; timing stage onward at 037730e (the third start), with the B relays of ffc0293; B step again at 7c7ac08
     - ``make signoff`` with ``SIGNOFF_RECORD=1`` through sign-off, the project's checks, views and the B step
     - +0.085 (sign-off)
     - 0.0
     - 0.049 at ff
     - 0
     - 0 router markers, shorts or opens; DRC and LVS clean; 0 antenna nets; 0 slew pins; clock report PASS (insertion delay 3.415 ns at ss)
     - 791,032
     - ``r17-signoff.rst``
   * - b2, b3
     - ffc0293's B step (b2), and a form whose ``stack_fill`` relay may invert (b3), on r16's final database, outside the tree
     - B step; b2 also an extraction with the kit's maximum rules
     - 
     - 
     - 
     - 
     - b2: route accepted at attempt 1, 2 slew pins at ss (10 in r16's B sign-off); b3: all four route attempts refused on an antenna net
     - 
     - ``r17-signoff.rst``
   * - b4
     - 7c7ac08's B step (pairs of inverters where single ones can't keep the polarity) on r17's final database, outside the tree
     - B step, an extraction with the kit's maximum rules
     - 
     - 
     - 
     - 
     - route accepted at attempt 1; no slew pin at ss
     - 
     - ``r17-signoff.rst``

c1 ran ``.ci/run`` in a fresh clone with ``CI=true`` and an empty ``HOME``. Its five steps passed in 860 s: function checks 260 s (bench, coverage and mutants at 8 cores, survivors 13, 24 and 90), synthesis through detailed placement 416 s, the early sign-off run 136 s, and the floorplan check and its broken-floorplan case 44 s. Survivor 24, a stuck bit in lane 5's wrapped edge step, is new with the lane's window register and has no test yet.

c2 ran ``.ci/run`` the same way with ``JOBS=4``, while the detailed route of r1 used 8 other cores. Its seven steps passed in 1,001 s: function checks 327 s (survivor 13 only), the four-state check and its bad input 15 s, synthesis through detailed placement 441 s, the early sign-off run 155 s, and the floorplan check and its broken-floorplan case 63 s.

c3 ran ``.ci/run`` the same way with ``JOBS=3``, while a detailed route and a second flow run used 12 other threads. Its seven steps passed in 1,140 s: function checks 407 s, the four-state check and its bad input 17 s, synthesis through detailed placement 509 s, the early sign-off run 151 s, and the floorplan check and its broken-floorplan case 56 s.

c4 ran ``.ci/run`` the same way with the default ``JOBS=8`` on an otherwise idle machine. Its seven steps passed in 854 s: function checks 214 s, the four-state check and its bad input 14 s, synthesis through detailed placement 459 s, the early sign-off run 119 s, and the floorplan check and its broken-floorplan case 48 s.

p17 placed the 4-lane netlist of s1 at a target density of 0.3 instead of 0.5, so that the cells spread over more of the field. The global-route probe (capacity held back by 0.3, 0.25, 0.1, 0.1 and 0.1, no clock tree) gave 1,273 tracks of overflow outside the SRAMs against 1,551, and 495 away from the SRAMs' edges against 863, but wirelength rose from 5.45 to 6.45 m, repair added 4,028 buffers against 3,653, and setup after placement fell from -0.192 to -0.541 ns. The flow keeps 0.5.

f4 ran ``signoff run signoff/dlp_top.toml --only lock,design,bench,coverage,mutants -j 4`` on the 4-lane RTL, and ``make bench-lanes8``. Every check passed. At 4 lanes ``appends_per_cycle`` was 4.000 (4,032 appends in 1,008 cycles) and a triangle took 4.000 cycles; at 8 lanes they were 8.000 and 4.000. Coverage was 99.795% of lines (974 of 976) and 99.776% of branches (446 of 447), and 30 of 30 mutants were caught, with one more proved equivalent. A first run left mutant 13 (the acknowledge synchronizer's first stage without reset) alive, and a reset case in scan mode now catches it. Lines 48 and 49 of the slot unit are reached only at 8 lanes.


c5 ran ``.ci/run`` in a fresh clone with ``CI=true``, an empty ``HOME`` and ``JOBS=3``, while the detailed route of m2r used 8 other threads. Its ten steps passed in 1,098 s: function checks 431 s, the 8-lane testbench run 64 s, the four-state check and its bad input 15 s, synthesis through detailed placement 437 s, the street-copy check and its bad input 4 s, the early sign-off run 112 s, and the floorplan check and its broken-floorplan case 35 s.

c6 ran ``.ci/run`` the same way as c5 with ``JOBS=3``, while the detailed route of m2r used 8 other threads. Its ten steps passed in 1,148 s: function checks 491 s, the 8-lane testbench run 62 s, the four-state check and its bad input 14 s, synthesis through detailed placement 421 s, the street-copy check and its bad input 3 s, the early sign-off run 105 s, and the floorplan check and its broken-floorplan case 52 s.

c7 ran ``.ci/run`` the same way as c5 with ``JOBS=3``, while the global route of m3 and a B-step trial ran beside it. Its eleven steps passed in 1,107 s: function checks 425 s, the 8-lane testbench run 44 s, the B-step testbench run 81 s, the four-state check and its bad input 10 s, synthesis through detailed placement 389 s, the street-copy check and its bad input 3 s, the early sign-off run 115 s, and the floorplan check and its broken-floorplan case 40 s.

c8 ran ``.ci/run`` the same way as c5 with ``JOBS=3``, while the detailed routes of m3 and m4 used 14 other threads. Its eleven steps passed in 847 s.

c9 ran ``.ci/run`` the same way with ``JOBS=3``, while the ECO stage of m3 and the detailed route of m4 used 14 other threads. Its eleven steps passed in 955 s.

c10 ran ``.ci/run`` the same way with ``JOBS=3``, while the ECO stage of m3 and the detailed route of m4 used 14 other threads. Its eleven steps passed in 909 s.

c11 ran ``.ci/run`` the same way with ``JOBS=3`` on 3688f7a, while the ECO routes of m3 and m4 used 14 other threads. Its eleven steps passed in 970 s.

c12 ran ``.ci/run`` the same way with ``JOBS=3`` on 28b8dfd, while the sign-off run of m4b2 used 12 jobs. Its eleven steps passed in 908 s.

c13 ran ``.ci/run`` the same way with the default ``JOBS=8`` on 4248604, on an otherwise idle machine. Its eleven steps passed in 730 s.

c14 ran ``.ci/run`` the same way with ``JOBS=4`` on a632001, while run n1's global route used 8 threads. Its eleven steps passed in 711 s (``real 11m51s``).

c15 ran ``.ci/run`` the same way with ``JOBS=4`` on 8c1ad61, while run n3's global route used 8 threads. Its eleven steps passed in 925 s. The later commits e7e0f4d and 4d60c45 change only the global-route stage and records, which CI does not run.

c16 ran ``.ci/run`` the same way with ``JOBS=8`` on 86c8881, on an otherwise idle machine. Its eleven steps passed in 619 s.

c17 ran ``.ci/run`` the same way with ``JOBS=4`` on 10d6ea7, while run n4's detailed route used 8 threads. Its eleven steps passed in 766 s (``real 12m46s``). The later commits 7a0b945 and 168e59b change only the ECO stage, which CI does not run.

c18 ran ``.ci/run`` the same way with ``JOBS=4`` on cc9cca9, while run n4b's route session and then n4f's ECO used 8 threads. Its eleven steps passed in 872 s (``real 14m32s``). The next commit changes only the ECO stage, which CI does not run.

c19 ran ``.ci/run`` the same way with ``JOBS=4`` on 9195944, on a new machine, while the B step's route on n6's database used 4 threads. Its eleven steps passed in ``real 14m11s``. Run c20 followed a change of the placement stage.

c20 ran ``.ci/run`` the same way with ``JOBS=4`` on 8b021dd, whose placement stage has the ``REGPORT_WEST`` knob (off), while the B step's route used 4 threads. Its eleven steps passed in ``real 18m19s``. The commits after it change only records and the README.

c21 ran ``.ci/run`` the same way with ``JOBS=4`` on b393714, whose grid has met4 straps at 54.28 um a rail and whose ECO stage times the route before its antenna repair, while run n7's ECO route used 8 threads and run n6d's 7. Its eleven steps passed in ``real 13m56s``. The commits after it change records, the README, the plan, ``signoff/pending`` and ``runs/signoff.csv``; CI's sign-off runs (``--only`` and ``--early``) judge neither the pending rows nor the record.

c22 ran ``.ci/run`` the same way with ``JOBS=4`` on 61b80bc, whose global route keeps back 0.3 of met1 and 0.15 of met2 and whose ECO stage adds the port registers' clock delay buffers and routes the edited design in one global route, while run n8's script (8 threads) and run e6's ECO route (7 threads) ran beside it. Its eleven steps passed in ``real 13m27s``. The commits after it change records, the README, ``signoff/pending`` and ``runs/signoff.csv``.

c23 ran ``.ci/run`` the same way with ``JOBS=4`` on 50b156e, whose ECO stage repairs on its own global route and whose antenna stage follows it, while run r9's B step (8 threads) and run r10's detailed route (7 threads) ran beside it. Its eleven steps passed in ``real 17m4s``. The commits after it change records, the README, the integration notes, ``signoff/pending`` and ``runs/signoff.csv``.

c24 ran ``.ci/run`` the same way with ``JOBS=4`` on ce14ae0, whose antenna stage runs two rounds and holds the round's slew repair as an option (off), while run r12's antenna stage used 8 threads. Its eleven steps passed in ``real 13m15s``. The commits after it change records, the README, the integration notes, ``signoff/pending`` and ``runs/signoff.csv``.

c25 ran ``.ci/run`` the same way with ``JOBS=4`` on 4c4fabc, whose ECO stage has the ``ECO_MAX_WIRE_LENGTH`` knob (off), while run r12's views and B step used 4 and 8 threads. Its eleven steps passed in ``real 14m20s``. The commits after it change records, the README, the integration notes, ``signoff/pending`` and ``runs/signoff.csv``.

c26 ran ``.ci/run`` the same way with ``JOBS=4`` on 4399e7c, whose antenna stage runs two targeted rounds and one diode round after its two diode rounds, while run r13's ECO stage (8 threads) and probe x6's final stage and sign-off (4) ran beside it. Its eleven steps passed in ``real 12m46s``. The commits after it change records, the README, ``signoff/pending`` and ``runs/signoff.csv``.

c27 ran ``.ci/run`` the same way with ``JOBS=4`` on 4ea16c6, the RTL of 8e73f4f with the LISTS_FULL tests in the bench, while run r14's detailed route used 8 threads and the mutant runs of the new tests 6. Its eleven steps passed in ``real 15m42s``; the function step (bench, coverage and mutants) took 370 s. The commits after it add the ``sram-paths`` report, the timing ECO stage and the antenna stage's handling of padding failures, none of which CI runs, and records.

f5 ran signoff's function checks (``--only lock,design,bench,coverage,mutants``, 6 jobs) on the RTL of 8e73f4f with the LISTS_FULL tests of 4ea16c6, at 4 lanes from the project folder and at 8 lanes from a copy with a design file of ``DLP_LANES=8`` and every bench run, outside the tree. At 4 lanes: 15 of 15 bench runs, 99.79% of lines (972 of 974), 99.78% of branches, 30 of 30 mutants caught (20 of 20 on control), in 4 min 53 s. At 8 lanes: 15 of 15, 100% of lines (976 of 976), 99.78% of branches (``rtl/dlp_lane.sv`` line 209 not taken), 30 of 30, in 3 min 38 s. The same bench on the RTL before the mend failed the exhaustion and faults runs on all three new tests.

c28 ran ``.ci/run`` the same way with ``JOBS=4`` on 27e2cd8, with the keyed pending rows, the narrowed B-step exception, the timing stage and the B step's new spare choice, while probe x7's sign-off used 6 jobs. Its eleven steps passed in ``real 16m8s``. The commits after it change the README, the integration notes and records.

c29 ran ``.ci/run`` the same way with ``JOBS=4`` on a75b167, with the stages' shared placement check, ``ANTENNA_RESUME`` and ``make legal-check-bad``, while run r15's antenna stage used 8 threads. Its eleven steps passed in ``real 18m54s``. The commits after it change the timing stage, which CI does not run, ``signoff/pending``, the B step's frozen exception, the README, the integration notes and records.

c30 ran ``.ci/run`` the same way with ``JOBS=4`` on ea150b5, with r15's pending rows, record and B-step exception, while probe x10 routed at 3 threads. Its eleven steps passed in ``real 11m37s``. The commits after it change only the README and records.

c31 ran ``.ci/run`` the same way with ``JOBS=4`` on 62e9c31, with the timing stage's wire repairs and the B route that keeps its wires in the router's view, while the sign-off of r16's fifth start (8 jobs, stopped during its run) and probe bx2's B sign-off (2 jobs) ran beside it. Its eleven steps passed in ``real 15m22s``.

c32 ran ``.ci/run`` the same way with ``JOBS=4`` on bd43a4a, with the timing stage of run r16, the pending list and records of r16, and the interface specification's BUSY and PRIMS sentences, while run r16's B record run (6 jobs) ran beside it. Its eleven steps passed in ``real 17m17s``. The commits after it change ``runs/signoff.csv``, the README and records.

c33 ran ``.ci/run`` the same way with ``JOBS=4`` on 0b4a2de, with the timing stage's straight corridors for detoured clock nets, while run r17's first start used 8 threads. Its eleven steps passed in ``real 13m5s``. The commits after it change the timing stage, the B step's relays and ``make signoff``, which CI does not run, ``signoff/pending``, the README, the integration notes, the plan and records.

c34 ran ``.ci/run`` the same way with ``JOBS=4`` on cd5ea8d, with run r17's timing stage, its pending list and records, while probe b4's B step used 4 threads. Its eleven steps passed in ``real 10m48s``. The commits after it change the B step's relays, which CI does not run, ``signoff/pending`` and records.

c35 ran ``.ci/run`` the same way with ``JOBS=4`` on 4e4aa6d, with the B step's pair relays and r17's B records, on an otherwise idle machine. Its eleven steps passed in ``real 10m53s``. The commit after it changes only the README and records.
