Run m3nb: the B step from m3n's routed database
================================================

Run m3nb is the first try of the B step's ECO script (commits 01edf2c and cc583c6) on a routed 4-lane A step: m3n, which went to GDS without the ECO stage. It ran ``make b-step FLOW_DIR=build/m3n FLOW_B=build/m3nb B_THREADS=3``, and a second time with 16 router rounds, two attempts and a first jumper margin of 80%.

The edit itself worked. Change 1 uses 7 spare cells (a flop, three nand2, two inverters and a mux2) and change 2 uses 6 (two inverters, two nand2, a mux2 and one more inverter), and the script checked both equations on every input combination. No cell was added, moved or resized. It touched 32 nets, 19 with their wires removed and 13 new, among them release_d1, spare[0], spare[7], stack_fill, a clock leaf net and a scan-enable net. None of m3n's 226 router markers lay on them.

The route was refused every time, since it must leave no marker on the touched nets where the A step had none:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Markers on them
     - New antenna nets
   * - 1 (margin 20%, 6 rounds)
     - 32
     - 33
     - 2 (release_d1, spare[0])
   * - 2 (50%)
     - 49
     - 40
     - 1 (release_d1)
   * - 3 (80%)
     - 70
     - 57
     - 0
   * - second run, 1 (80%, 16 rounds)
     - 32
     - 27, unchanged from round 9
     - 0

Every marker is a met1 or met2 short or spacing violation between a touched net and a held A-step net, most of them beside the stall hub (release_held, release_held_n, release_stall) and in the register block (spare7_write, spare7_clear_n). Releasing the neighbours with markers brought more markers with them (33, 40, 57). The touched nets have to pass between wires that the session may not move, so the cure is not in the retry rule. The second run's second attempt was stopped at the end of the time given to it.

The checks ran by hand on two of the refused routes, not through make:

.. list-table::
   :header-rows: 1

   * - Check
     - Second run, attempt 1 (27 markers)
     - A database, change made in the session only (``make b-timing-a``)
   * - final stage
     - no cell added
     - 
   * - hub to 84 clock-gate enables (3.0 ns)
     - 2.290 ns, worst slack +0.240 ns (wires unread, see below)
     - 3.130 ns, 32 over, worst slack -1.054 ns
   * - hub to 1,029 other endpoints (4.6 ns)
     - 3.250 ns, 48 below zero slack, worst -0.263 ns (wires unread, see below)
     - 5.060 ns, 72 over, worst slack -1.759 ns
   * - scan shift through the 8 chains
     - PASS, release_d2 on a core chain
     - 
   * - layers through li1 against the A step's GDS
     - PASS, no difference on 33 layers
     - 

The two timing sessions disagreed by 1.8 ns on the same endpoints, and the B database's figures were the wrong ones. The B route comes back through DEF, so its database has no module instances, and the SPEF reader then finds no net or pin whose flat name holds the divider (``u_reader/net4324``). ``report_parasitic_annotation`` on that session listed 55,822 drivers without wires and 6,327 with part of them, against 2,703 drivers of unrouted nets and none partly annotated on the A database, and the session timed them as ideal wires. The first arc to part is the rast_release input buffer (0.075 pF against 0.093 pF). The release-path script now renames such names while it reads the wires on a database without hierarchy, fails if a routed net's driver is still unannotated, fails ``b-timing`` on a database without release_d2 and ``b-timing-a`` on one with it, and measures both edges at the spare input. Run again on the same two databases (run h_bt, directly with the environment of ``eco/b.mk``), the two agree within 10 ps from the hub on:

.. list-table::
   :header-rows: 1

   * - Figure
     - B database (refused route)
     - A database with change 1 in the session
   * - hub to 84 gate enables (3.0 ns)
     - 3.220 ns, 32 over, worst slack -1.117 ns
     - 3.220 ns, 32 over, worst slack -1.054 ns
   * - hub to 1,029 other endpoints (4.6 ns)
     - 5.060 ns, 72 over, worst slack -1.820 ns
     - 5.060 ns, 72 over, worst slack -1.759 ns

Up to the hub the B database is 60 ps later, since its new nets are routed with resistance where the A session estimates them. The fixed script was seen to fail on the old name-for-name read (102,472 pins of routed nets without all their wires), on a session without parasitics, and on the A database given to ``b-timing``. The hub report reads the wires the same way and does not yet check them, and the B step's route should keep the hierarchy rather than rebuild the database from DEF. The negative slacks lie on the path from rast_release, which arrives 4.6 ns into the cycle, through the hub to the free maps' alloc_chunk and free_map flops.

Route attempts of run h_b4
--------------------------

Run h_b4 took the B step on m3n further (commit 6e0d15f). The route's wires now go back into the edited database, which keeps m3n's 38 module instances, so the release-path report reads every routed net's wires without renaming (2,692 unannotated drivers, all on unrouted nets). The first attempt, of the 32 touched nets alone, left 28 markers, all met1 and met2 shorts or spacing against held wires at three spare groups::

    Short met1 VPWR release_stall (2260.600, 883.760)
    Short met1 g_lane[2].u_lane/tile_valid[14] release_held_n (2209.925, 808.620)

The router can't rip up a held wire, so the neighbours within 1.5 um of a marker are released and routed with the touched nets. Released nets guided afresh took other corridors (71 markers, 31 of them on one net up to 850 um from the change), so they now keep the A step's guides.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed (released)
     - Markers on them
     - New antenna nets
   * - 32 touched nets alone
     - 32 (0)
     - 28
     - 3
   * - released nets guided afresh
     - 138 (106)
     - 71
     - 2
   * - released nets on the A step's guides
     - 138 (106)
     - 43
     - 4
   * - release lists pruned from earlier attempts' reports
     - 125 to 142
     - 23, 7, 0 and 0
     - 3, 2, 2 and 1

The two attempts with no marker were each refused for new antenna nets on released nets (u_slot/net5221 in the last), which lose their jumpers with the A step's guides. The release loop of the script did not converge on its own (125 nets grew to 246 with 114 markers), and the pruned lists of the later attempts came from earlier reports by hand, so the script can't yet reproduce them. On two refused routes the base layers showed no difference on 33 layers, scan shift passed on all 8 chains, and the release path read 3.220 ns and 5.060 ns as above.

Not run: the equivalence check of the B netlist, ``make b-checks`` on an accepted B database, and the B sign-off run, since no B database was accepted.
