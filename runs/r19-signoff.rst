Runs r18 and r19: the lane enable gates beside the stall's drivers
===================================================================

Runs r18 and r19 are fresh clones of main, each with a copy of run r17's flow folder through the antenna stage, so that synthesis through the ECO are run r14's (from the committed files of 8e73f4f with an empty build folder) and the antenna stage is run r15's. No commit since has changed an input of those stages, and their stamps kept them. In each, ``make signoff`` (``SIGNOFF_RECORD=1``) ran the timing stage from r15's antenna database, then the final stage, GDS, sign-off, the project's checks, the views and the B step. r18 (cloned at 72b0e81, pulled to each commit of its starts below, ``JOBS=8``) ran through at its fourth start, b19bf0f. r19 (cloned at decdd27, ``JOBS=6``) ran beside it, and is the delivered layout.

Cause
-----

Every layout of the mended RTL (r15, r16, r17) read 3.551 ns from the stall hub's OR to the latest lane clock-gate enable at ss, routed and extracted, against 3.282 ns in r12, the last layout before the mend. Read on r17's final database (hub report, and the paths to each of the 83 enables):

- The latest enables were three copies of lane 0's clock gate, ``u_gate_18`` to ``u_gate_20``, at x = 1,208 to 1,481 um. Lane 0's 21 copies, which the clock tree stage clones beside each group of the lane's flops, spread from about x = 450 to 1,481 um along the row gap, with seven enable buffers.
- The stall reaches the lanes from the hub (x = 2,242 um) through the buffer tree that the repair after placement built: five buffers to ``load_slew3653`` at x = 1,219 um, which drives lanes 0 and 1.
- Lane 0's enable gate, ``_5088_`` (``~stall | clear``, a nand2_2), sat at x = 947 um, where global placement put it among the lane's cells when the lane had one clock gate. It drove a buf_12 that the repair had placed beside it for that single gate, and a buf_16 beside that one drove the two east enable buffers. So the stall ran 270 um west past those copies and 590 um back east, through a nand2_2 with 0.45 ns of output slew and two buffers: 1.75 ns from the gate's input to ``u_gate_20``'s enable.
- Lane 1 was built the same way (its gate at x = 944 um, 278 um from the same driver); lanes 2 and 3 had their gates 88 and 71 um from their stall drivers beside the hub.

No part of this is in the RTL: the mend removed one flop from the hub and put no logic on this path. r12's database no longer exists, so where its enable gates lay can't be read; on r14's placement, the detour above is where the time goes.

Fix
---

The timing stage (``flow/timing.tcl``) now runs the enable plan of ``flow/hub_enables.tcl`` in each round. Each lane enable gate that lies over 100 um from the stall's driver of it moves beside that driver, the place that gives the shortest worst wire from the driver through the gate to every enable buffer, at size 4: two rows from the driver on the side of its enable buffers, with its roots in the rows beyond. The buffers between the gate and its enable buffers become buf_16 roots beside the gate, each driving the enable buffers of its share of the lane from west to east, their diodes move beside their drivers, and an input whose driver is then over 100 um away takes a buf_4 beside that driver. The stage's slew repair leaves the plan's nets to it, and the stage legalizes the moved cells with the new and resized ones and lays their nets again. A gate within 100 um of its driver is left as it is, and a second plan finds every moved gate in place.

Probe y5 ran the plan on copies of r17's timing database and compared placement estimates of the latest enable after the hub's OR: 3.276 ns before; 2.864 ns with the buffers between removed and one buf_16 in their place; 2.769 ns with the buffers kept as roots. With the plan applied and legalized inside an incremental global route, a second plan found every gate in place.

Starts
------

.. list-table::
   :header-rows: 1

   * - Start
     - Where it stopped
     - Fix
   * - 72b0e81
     - the repair session, at the plan: ``::dbu`` is not set in the timing stage
     - ce72b3c: the plan takes the database units from the block
   * - ce72b3c
     - round 2's repair session, in the router's antenna repair: a segmentation fault in its diode placement (``RepairAntennas::setDiodeLoc``, ``dbInst::getBBox``) on round 1's database, which it reproduced in a session of its own. Round 1 had removed 7 buffers and 8 diodes; its database had nine gaps in the cell numbering, against none in r17's, and no wire named a removed cell's pin
     - ad51ff7: the plan removes no cell; the buffers between become the roots and their diodes move
   * - ad51ff7
     - stopped by hand after round 3's route. All four gates had moved. The hub report on round 1's database read 2.976 ns to the enables and 4.900 ns to the other endpoints, 13 ps later than r17: lane 2's gate, now a nand2_4 beside ``load_slew3657``, and its roots there put 10 fF more on that buffer's net (0.064 to 0.074 pF), which carries the stall to the free maps of lanes 1 and 2
     - b19bf0f: only gates over 100 um from their driver move (lanes 0 and 1)
   * - b19bf0f
     - ran through (r18). After the stage's first round the hub report read 2.967 ns to the enables and 4.891 ns to the other endpoints, 4 ps later than r17, with every wire of that path as long as before: lane 1's gate had been legalized beside lane 1's free-map allocation gate, which takes the stall from the driver's own input net, and the allocation gate's delay rose by 3 ps
     - decdd27: each moved gate sits two rows from the driver on the side of its enable buffers, and its roots in the rows beyond (r19)
   * - decdd27
     - ran through (r19)
     -

Run r18
-------

r18 (b19bf0f): timing stage 2,049 s, three rounds (setup +0.113 ns, hold 0.051 ns at ff, no marker, slew pin, antenna net or broken wire); sign-off ``SIGNOFF PASS dlp_top``, 29 passed, setup +0.113 ns at ss, hold 0.051 ns at ff; clock report PASS, 3.416 ns at ss; hub report 2.924 ns to the enables, 4.890 ns to the other endpoints (50 over), the clock-gate clock pins 0.516 to 1.247 ns ahead of the mean. Its B step used the same 21 spare cells, its B sign-off read ``SIGNOFF OPEN dlp_top_b`` with 27 passed (slack -2.173 ns, port skew 0.517 ns, frozen on li1 open), and ``b-timing`` read the path from ``spare[0]`` below zero (-0.007 ns at ss; r17 0.000 ns). ``make signoff``: 16 passed, 2 open, 0 failed, in 111 minutes. Its other endpoints stay 3 ps later than r17, so r19 is delivered.

Timing stage of r19 (decdd27, 6 threads)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Round
     - At its start (own extraction)
     - Repair
     - Route
     - After
   * - 1
     - setup -0.467 ns at ss, hold -0.068 ns at ff; 9 nets over the slew limit at ss; 1 antenna net; 1 router marker; 6 express nets detoured
     - as r17's round 1, with the enable plan: lane 0's gate (``_5088_``, 285 um from ``load_slew3653``) and lane 1's (``_5541_``, 278 um) moved beside that buffer as nand2_4, lane 0's two buffers between and lane 1's one made buf_16 roots, 2 diodes moved, and a buf_4 at each gate's far ``clear`` driver; lanes 2 and 3 (88 and 71 um) left; 39 diodes; 12 slew buffers on 7 nets; 119 cells new, resized or moved, 85 added; 169 nets laid again
     - 591 s, 0 markers
     - setup -0.013 ns at ss, hold 0.046 ns at ff; 10 slew pins; 3 antenna nets
   * - 2
     - as round 1 left; the plan finds lanes 0 and 1 13 and 19 um from their driver and leaves all four
     - 18 diodes, 2 slew buffers, 1 hold buffer; 25 cells new or resized, 21 added; 27 nets laid again
     - 313 s, 0 markers
     - setup +0.075 ns, hold -0.045 ns at ff; no slew pin or antenna net; ``m_axi_rdata[13]`` broken, as in r17
   * - 3
     - as round 2 left
     - 1 hold buffer, 1 buffer resized; ``m_axi_rdata[13]`` and 6 other nets laid again
     - 328 s, 0 markers
     - setup +0.081 ns, hold 0.374 ns at ss and 0.051 ns at ff; no slew pin, antenna net, marker or broken net

The stage took 2,363 s.

Hub report (``scripts/hub_report.tcl``, routed and extracted at ss)
--------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r19
   * - Latest of 83 clock-gate enables after the hub's OR (limit 3.0 ns)
     - 3.551 ns (``g_lane[0]``'s ``u_gate_20``), 36 over
     - 2.977 ns, none over
   * - Latest of 1,029 other endpoints (limit 4.6 ns)
     - 4.887 ns (``g_lane[1].g_map[1].u_freemap/free_map[59]``), 50 over
     - 4.887 ns (the same register), 50 over
   * - Lane clock-gate clock pins ahead of the mean register arrival (limit 1.0 ns; measured from 72b0e81's report on)
     - 0.518 to 1.248 ns, 24 over
     - 0.518 to 1.247 ns, 24 over (earliest ``g_lane[1].u_lane/u_clock_gate/u_gate_16``)

The report now also measures each lane clock gate's clock pin against the mean register arrival (3.014 ns at ss, as sign-off's clock arrival), which the plan's B-step budget takes as at most 1.0 ns ahead. It failed on r17's final database, on 24 pins, the first input that it judged. The step stays open under ``hub_to_endpoints`` and ``b_step_gate_clock``.

Sign-off
--------

``signoff run signoff/dlp_top.toml -D flow=build/flow -j 6 --record`` in ``make signoff``: ``SIGNOFF PASS dlp_top``, 29 passed; frozen, rebuilt, levels and faults not applicable; record written, not compared. It took 1,785 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r19
   * - Setup at ss, functional mode
     - +0.085 ns
     - +0.081 ns, ``u_setup/token[238]`` to ``u_setup/prim_edge[36]`` (no SRAM); +3.380 ns at tt, +4.026 ns at ff; shift mode +1.500 ns at ss
   * - Hold
     - 0.049 ns at ff
     - 0.051 ns at ff (``g_lane[1].u_lane/window_edge[21]`` to ``window_edge[20]``, no SRAM), 0.133 ns at tt, 0.374 ns at ss
   * - Routing and LVS
     - clean
     - 0 router rule violations, 0 shorts, 0 of 63,105 signal nets open; LVS clean (436,577 instances, 65,776 nets, 266 ports)
   * - DRC
     - clean
     - clean (236 KLayout rules)
   * - Antenna nets; slew and capacitance pins
     - 0; 0
     - 0; 0 at every corner (worst 0.748 ns at ss, ``u_pointer_sram``'s ``addr1[8]`` against the SDC's 0.75 ns)
   * - Clocks
     - ``core_clk`` port skew 0.399 ns; clock-pin slew 98.1 ps at tt
     - ``core_clk`` port skew 0.399 ns (limit 0.5), ``reg_clk`` 0.015 ns; clock-pin slew 98.1 ps at tt (limit 150 ps), 0 of 10,499 pins over
   * - IR drop, power
     - 1.04%, 196.9 mW
     - 1.04% (18.7 mV), 196.9 mW
   * - Cell area, wire
     - 791,032 um2, 4.866 m
     - 791,110 um2, 4.867 m
   * - Coverage and mutants
     - passed
     - 99.79% of lines, 99.78% of branches, 30 of 30 mutants caught

The project's checks (``make signoff`` at decdd27):

- Clock report: PASS at every corner. ``core_clk`` at ss: 3.416 ns at most (r17 3.415 ns), mean 3.014 ns, least 2.213 ns, skew 1.202 ns; SRAM clock pins 2.297 to 3.005 ns. tt 2.000 ns, ff 1.341 ns at most. ``reg_clk``: 3.021 ns at most at ss, skew 0.027 ns.
- Hub report as above; open.
- Scan shift through every chain of the final netlist, the four-state check, the floorplan check (spares 2.79% of cell area, every cell within 132 um of a group), the views and every bad input passed.
- ``make sram-paths`` (after the views): into an SRAM +1.594 ns of setup at ss and +0.180 ns of hold at ff, from an SRAM +2.180 ns at ss, all estimates; AXI inputs +1.988 ns, rasterizer inputs +0.244 ns at ss.
- ``scripts/size_report.tcl``: 60,828 cells and 691,957 um2 after detailed placement (r14's placement, which r19 keeps), 64,808 cells in the final database (taps, fill and decaps left out).

The picture of r19's final database is ``r19-final.png`` (lanes green, SRAMs grey).

B step
------

``make b-sources b-step`` (6 threads) on r19's final database, in ``make signoff``, with 7c7ac08's edit:

- The edit used 21 spare cells (11 for change 1, 10 for change 2), the same as on r17, touched 45 nets and removed the wires of 24; no cell was added, moved, resized or removed. The route's first attempt was accepted with no marker; the step took 183 s.
- ``b-timing`` failed: 83 clock-gate enables reached in up to 3.050 ns against 3.0 ns (13 over; r17 3.710 ns, 40 over), 1,029 other endpoints in up to 4.890 ns against 4.6 ns (49 over), worst slack -2.176 ns from ``rast_release``; 539 endpoints over their budget or below zero slack (r17 564). The path from ``spare[0]`` through its relay to ``free_map[59]`` reads -0.015 ns (r17 0.000 ns).
- B sign-off (``signoff/dlp_top_b.toml``, 6 jobs, ``--record``): ``SIGNOFF OPEN dlp_top_b``, 27 passed, among them routing, LVS, DRC, antenna, electrical, equivalence, gate-level simulation and the B bench; record: 20 figures written to ``signoff.csv``, not compared. Open under their rows: frozen on li1 (36 new contacts, the tool row), slack (-2.176 ns at ss from ``rast_release`` to ``g_lane[1].g_map[1].u_freemap/free_map[59]``, 477 of 29,030 endpoints below zero) and clocks (``core_clk`` port-register skew 0.516 ns against 0.5 ns, 4 of 1,249 port registers over). It took 1,891 s.
- ``make b-scan-shift b-compare-base``, run after ``make signoff`` on their own: scan shift passes through every chain of the B database, and the comparison reads 0 differences on the 33 layers through li1.
- ``make signoff`` as a whole: 16 passed, 2 open (the hub report and ``b-checks``, each under its row), 0 failed, in 117 minutes.

Open, and what was noticed
--------------------------

- The hub's other endpoints, all free-map registers, stay over 4.6 ns (50 of 1,029, up to 4.887 ns), and 24 lane clock-gate clock pins are over 1.0 ns ahead of the mean register arrival (up to 1.247 ns). Neither is mended here.
- The B stepping does not sign off: slack, port skew and the frozen tool row stay open, and the release path needs a change of the RTL to meet setup. The ``spare[0]`` path now misses by 0.015 ns as well.
- The router's antenna repair crashes on a database whose cell numbering has gaps; the flow removes no cell, so none arises, and the crash was not reduced further or reported.
- The enable plan's log line gives the stall driver's place as the gate's new place; the gate is legalized within 20 um of it (13 and 19 um in r19).
- The cell count as placed, 60,828, comes from the placement of run r14; the plan's corrected size (60,431 from s1) predates the mend.
