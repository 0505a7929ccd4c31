Run n6: the clean build through its ECO, GDS and sign-off
=========================================================

The session that made this run found a new machine with an empty build folder. Run n6 built commit 8645d8d from the committed files in a work tree of its own (``make groute THREADS=7``, ``make route THREADS=8``, ``make eco THREADS=7 ECO_ANTENNA_ROUNDS=0``, ``make gds``, ``make final-picture``), then ran ``signoff run signoff/dlp_top.toml -D flow=... -j 8``, the clock report, the hub report, the scan shift and the floorplan check on its final database. It is the first database of the current flow to go through sign-off. It was not a ``make signoff`` run from a clean checkout, so ``runs/signoff.csv`` was not recorded from it. The placement stage of later commits differs only behind ``READER_PORT_BOX``, which is off by default (``p17-reader-port.rst``).

Stage times
-----------

From ``logs/times.log``: synthesis 60 s, scan 2 s, floorplan 2 s, power grid 12 s, placement 192 s, spares 4 s, detailed placement 4 s, scan stitching 32 s, clock tree 220 s, global route 1,021 s (7 threads), detailed route 2,211 s (8 threads), ECO 5,855 s (7 threads; its route 5,480 s), final stage 34 s, GDS 12 s, sign-off 2,127 s (``real 35m27s``, 8 jobs).

Global and detailed route
-------------------------

The global route gave it100's figures exactly (``n4-route.rst``): no overflow on a demand of 721,783, setup -0.360 ns on its wires and -1.017 ns after the diodes. The detailed route converged in its first pass, a little differently from n4's, which had used it100's database routed on 4 threads:

.. code-block:: text

   droute: pass 1 took 2198 s, 0 routing violations
   droute: 296 antenna violations
   droute: 0 unrouted nets

ECO
---

.. code-block:: text

   eco: antenna repair added 2412 diodes and removed the wires of 452 nets in 25 s
   eco: before repair: setup WNS -1.073 ns, TNS -5.746 ns at ss
   eco: before repair: hold WNS -0.158 ns, TNS -0.676 ns at ss; WNS -0.174 ns, TNS -5.376 ns at ff
   eco: before repair: 4419 slew and 13 capacitance violations
   eco: 2279 cells new or resized, 3126 added
   eco: 890 cells moved, 4034 nets to route again
   eco: wires of 56136 more nets removed, so that the whole design is routed again
   eco: detailed route to round 16 at 7 threads took 5480 s
   eco: 94 router markers after the ECO, 0 before
   eco: 225 antenna violations after the route, 296 before
   eco: after repair: setup WNS -1.860 ns, TNS -9.571 ns at ss
   eco: after repair: hold WNS 0.298 ns, TNS 0.000 ns at ss; WNS 0.025 ns, TNS 0.000 ns at ff
   eco: after repair: 1671 slew and 3 capacitance violations

The route of the whole design after the repairs fell from 61,285 markers in its first round to 603 in its tenth and 94 in its sixteenth, where the first route of the same design had reached none by its eleventh: the 3,126 added cells (2,412 of them diodes) crowd the pins. Of the slew misses before the repair, most were on diode pins and on long nets that the diodes lengthened; the global-route stage leaves slew to the ECO. A repair of slew on the global route's wires was tried on n6's global-route database in a scratch script (not committed): ``repair_design`` stopped there with ``[ERROR GRT-0183] Net u_setup/_06784_: heap underflow during 3D maze routing``, with incremental routing started before it and after it, so that repair stays in the ECO.

``make gds`` without the ECO's knob started the ECO stage again, since the knobs belong to the stage's stamp. It was stopped before it replaced ``5_3_eco.odb`` (it had already rewritten the stage's log, its reports before repair, ``5_3_eco_placed.odb`` and its SPEF files, so the ECO figures above are from the first run's own output, kept beside the build folder), and ``make -t eco ECO_ANTENNA_ROUNDS=0`` marked the database, which was compared byte for byte with a copy taken before, as built with the knob it was built with. A later ``make`` on such a folder needs the same knobs on its command line.

Sign-off
--------

.. code-block:: text

   OPEN  antenna      0 of 1 items passed, 191 s
   FAIL  parasitics   3 of 4 items passed, 350 s
           fail pending/*: nothing fails under the pending row dlp_top:parasitics: remove the row
   OPEN  electrical   9 of 19 items passed, 351 s
   OPEN  slack        44 of 45 items passed, 353 s
           fail setup/func/ss_100C_1v60: -1.8605 ns (at least 0), u_slot/copy_index[4]$_DFFE_PN0P_/Q to g_lane[2].u_lane/word_now[1]$_DFF_P_/D; 12 of 29021 endpoints miss, by 9.572 ns in all
   FAIL  clocks       16 of 17 items passed, 513 s
           fail pending/*: nothing fails under the pending row dlp_top:clocks: remove the row
   OPEN  routing      4 of 9 items passed, 704 s
   OPEN  lvs          9 of 10 items passed, 1125 s
   OPEN  drc          3 of 5 items passed, 2121 s
           fail rule/m1.2: 15 of 'm1.2 : min. m1 spacing : 0.14um' at (1941.05, 1331.68) in dlp_top, ...
           fail rule/m2.2: 5 of 'm2.2 : min. m2 spacing : 0.14um' at (1935.15, 1317.82) in dlp_top, ...
   SIGNOFF FAIL dlp_top (not signed off): 20 passed; failed: parasitics, clocks; open: routing, antenna, drc, lvs, slack, electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Function, equivalence, the bench, coverage, mutants, crossings, the grid, placement, macros, corners, gate-level simulation, power, IR drop, the constraint checks and the RTL checks pass. The two failures are pending rows that no longer fail: the clock trunk net stayed whole through the ECO (parasitics), and the port-register skew is within 0.5 ns (clocks). Both rows are removed from ``signoff/pending``, so that the same database would end ``SIGNOFF OPEN``. Hold is met at every corner in both modes (0.025 ns at its worst), and so are recovery and the shift mode.

What stays open, with the cause as read:

- Routing, DRC and LVS: every router marker, DRC marker and short lies at x 1,900 to 1,980 um, y 1,010 to 1,335 um, in the street between columns 2 and 3 of the top row, among ``u_regs``, the traverse and lane 2 (sign-off: met1 short 57, met1 spacing 21, met2 short 8, met2 spacing 5, 23 shorts; DRC m1.2 15 and m2.2 5; LVS 9 shorts, VPWR and VGND with ``u_regs`` nets among them). m3n and m4rf had theirs at the same place. The picture shows the register unit (grey) packed there between the setup unit and the traverse, and the plan puts the register port at the west edge. No npc.2 marker remains.
- Setup: 12 endpoints, the worst from the slot's copy index into lane 2's word and copy-pointer registers through a ``nor2_8`` driving 436.6 fF at a 2.38 ns slew and a ``buf_6`` driving 526.6 fF; then the reader's walk (``u_reader/walking`` -1.29 ns on the ECO's extraction). The ECO's repair judged new nets by placement estimates, and the route moved them.
- Electrical: 1,671 slew pins at ss (worst 5.899 ns at ``wire5797/A``, 4.387 ns at the output ``rast_rsp_data[18]``) and 3 capacitance pins, the same kinds as m4rf's after one ECO round; m4b2 showed that a second round takes most of them away.
- Antennas: 225 nets, since the run left the ECO's antenna round out to save its route (``ECO_ANTENNA_ROUNDS=0``).
- Record: ``runs/signoff.csv`` still holds r2's 8-lane figures (see ``dlp_top:record``).

Project scripts on the final database
-------------------------------------

.. code-block:: text

   clock_report: core_clk ss registers 10363 latency min 2.248 mean 3.018 max 3.622 skew 1.375 ns
   clock_report: FAIL core_clk insertion delay 3.622 ns over 3.5 ns
   clock_report: core_clk tt registers 10363 latency min 1.282 mean 1.721 max 2.081 skew 0.800 ns

.. code-block:: text

   hub_report: 84 clock-gate enables, worst 3.348 ns (limit 3.0)
   hub_report: 1029 other endpoints, worst 6.233 ns (limit 4.6)
   Error: hub_report.tcl, 91 hub_report: 116 endpoints over their limit
   scan_shift: 10500 flops on chains, 428 spare flops off them
   scan_shift: chain 7: pattern out after exactly 137 shifts, 1376 bits checked
   scan_shift: PASS
   check_floorplan: pass spare_area: 21688 um2 of spares, 2.88% of 753147 um2 of cells
   check_floorplan: pass spare_distance: 0 cells farther than 150 um from a group, the others within 149 um
   check_floorplan: all checks passed

The scan shift passed through all eight chains of the final netlist, each pattern out after exactly its length. The release-stall budgets of the B step miss by more than on m4e (3.273 ns and 5.265 ns there).

B step on n6 (run n6b)
----------------------

``make b-step`` (``B_THREADS=4``) started from n6's final database with the B step's scripts of 8645d8d:

.. code-block:: text

   b_step: 433303 cells, 0 added, moved or resized, 0 removed
   b_edit: change1 uses 7 spare cells: spare_97_flop_0 spare_97_nand_0 spare_97_nand_1 spare_63_inv_0 spare_105_inv_1 spare_97_mux_1 spare_80_nand_0
   b_edit: change2 uses 6 spare cells: spare_98_inv_0 spare_66_inv_0 spare_65_inv_0 spare_98_nand_1 spare_98_nand_0 spare_98_mux_1
   b_step: b_route: 42 router markers on the routed nets against 0 before, 194 held nets within 1.5 um of them; antenna violations on 1 routed nets: stack_fill_relay_2; the route is in 5_2_b_refused.odb
   b_step: b_route: 214 router markers on the routed nets against 1 before, 784 held nets within 1.5 um of them; antenna violations on 5 routed nets: net1282 net6949 u_regs/_0215_ u_regs/_1362_ u_regs/_1398_; the route is in 5_2_b_refused.odb
   b_step: wires of 784 more nets removed, 1010 nets to route
   b_step: b_route: 513 router markers on the routed nets against 81 before, 1412 held nets within 1.5 um of them; antenna violations on 18 routed nets: ...
   b_step: wires of 1412 more nets removed, 2422 nets to route

The third attempt, with 1,010 nets, ended at 513 markers on the routed nets (81 before) and 18 antenna nets, and the session stopped the fourth (2,422 nets) at its start. The spare register (``u_regs/spare[0]`` and ``spare[7]``) lies in the hot spot by the register unit, where n6's own route has its markers, so each attempt released more neighbours there and left more markers. No B database, B sign-off or base-layer comparison exists.

Pictures: ``n6-final.png`` (the final database, coloured by unit) and ``n6-congestion.png`` (the global route after the diodes).
