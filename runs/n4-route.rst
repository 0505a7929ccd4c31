Run n4: a global route without overflow, and the first detailed route of the clean build
========================================================================================

The session that made this run found its build folder empty. Run n4 started at commit 29d128d with ``make stitch THREADS=8``, ``make cts`` and ``make groute``, so every stage ran again from the committed files. Run it100 repeated n4's global route from n4's clock tree database with 100 rip-up rounds in place of 30 (4 threads, its own folder). Its database then stood for n4's global route (``make -t groute`` on commit 10d6ea7, whose default is the same 100 rounds), and ``make route`` and ``make eco`` went on from it on 8 threads.

Stage times
-----------

From ``logs/times.log``: synthesis 51 s, scan 2 s, floorplan 1 s, power grid 10 s, global placement 171 s, spares 4 s, detailed placement 4 s, scan stitching 27 s, clock tree 195 s, global route 320 s for the route itself in n4 and 388 s in it100, antenna repair 154 s in n4 and 504 s in it100, detailed route 2,560 s.

Clock tree
----------

The clock tree stage gave the same figures as h_pin (same commit of the stage), on placement parasitics:

.. code-block:: text

   cts: core_clk ss register 10363 pins, latency min 2.285 mean 2.835 max 3.112 ns
   cts: core_clk ss SRAM        18 pins, latency min 2.242 mean 2.686 max 2.881 ns
   cts: port registers at ss: mean arrival 2.835 ns, farthest -0.382 ns (u_reader/bank_q[0]$_DFFE_PN0P_/CLK), 0 of 227 over 0.5 ns
   cts: clock-pin slew at ss: worst 148.3 ps (g_lane[0].g_map[1].u_freemap/free_map[28]$_DFF_PN1_/CLK), 0 pins over 150 ps
   cts: 84 lane clock gate pins see the clock 0.608 to 1.072 ns ahead of the mean register arrival at ss

Global route: 30 rounds against 100
-----------------------------------

With 30 rounds (n4, the committed setting at 29d128d), the router's own report ended at 26 tracks of overflow, and the diodes left 23, as in h_pin:

.. code-block:: text

   Total          3099927        736068           23.74%             2 /  3 / 26
   groute: overflow 2 on met4 at 856 745 um
   groute: overflow 1 on met3 at 1180 380 um
   groute: overflow 1 on met3 at 1180 414 um
   groute: overflow 1 on met3 at 1180 1532 um
   groute: on global-route wires at ss, setup WNS -3.017 ns TNS -17.3 ns, hold WNS -0.329 ns TNS -3.5 ns
   groute: 23 tracks of overflow after antenna repair, 1 away from the SRAMs' edges

The guides that pass through those cells were read from n4's database (a script in a scratch folder, not committed). Most belong to clock express nets, which may use met3 to met5 only, and which the rip-up rounds had pushed out of the row gap into long detours. ``clock_express_25_net`` is a two-pin net from x 68 um to x 1,186 um along the gap (y 830 to 873 um), and its guides went down the east edge of column 1 to y 380 um; ``clock_express_31_repeated_net`` had 145 guide boxes. Where such a detour meets an SRAM's pins at the edge, one track is missing. The same detours explain the setup figure: -3.017 ns on those wires, where the tree stage read +0.077 ns on placement parasitics.

With 100 rounds (it100) nothing was left:

.. code-block:: text

   Total          3099927        721783           23.28%             0 /  0 /  0
   groute: on global-route wires at ss, setup WNS -0.360 ns TNS -0.6 ns, hold WNS -0.061 ns TNS -0.2 ns
   groute: on global-route wires at ff, setup WNS 3.611 ns TNS 0.0 ns, hold WNS -0.123 ns TNS -2.9 ns
   groute: antenna repair added 5085 diodes in 504 s
   groute: 0 tracks of overflow after antenna repair, 0 away from the SRAMs' edges
   groute: after antenna repair at ss, setup WNS -1.017 ns TNS -3.1 ns, hold WNS -0.029 ns TNS -0.1 ns
   groute: after antenna repair at ff, setup WNS 3.605 ns TNS 0.0 ns, hold WNS -0.118 ns TNS -2.4 ns

The demand fell by 14,285 tracks. The global route stage now runs 100 rounds and stops at any overflow (10d6ea7), since the detailed router refuses a congested guide (DRT-0352); the ECO's incremental route runs 100 rounds too (7a0b945). Two other tries were stopped: ``-use_cugr`` left 49,109 tracks on met3 after its route (14 s), and a run with lower met1 and met2 adjustments (0.4 and 0.15) was stopped once it100 had passed, unread. The congestion map after the diodes is ``n4-congestion.png``: the use is highest in the row gap and in the street between columns 2 and 3, with no overflowing cell.

Detailed route
--------------

The detailed router accepted it100's guides. Its markers by round in the first pass were 53,949, 28,978, 26,974, 5,083, 1,201, 461, 197, 91, 82, 82, 12, 6, 6, 2, 2, 2:

.. code-block:: text

   droute: pass 1 took 2229 s, 1 routing violations
   droute: pass 2 took 319 s, 1 routing violations
   droute: pass 2 took fewer than a fifth of 1 markers away, routing stops
   droute: 269 antenna violations
   droute: 0 unrouted nets

This is the first detailed route of the 4-lane clean build, and the first since m4 to reach its end.

ECO
---

The first ECO (commit 7a0b945) stopped in its placement check:

.. code-block:: text

   eco: before repair: setup WNS -0.859 ns, TNS -3.332 ns at ss
   eco: before repair: hold WNS -0.207 ns, TNS -1.039 ns at ss; WNS -0.179 ns, TNS -7.392 ns at ff
   eco: before repair: 4450 slew and 12 capacitance violations
   eco: 2312 cells new or resized, 3083 added
   [WARNING DPL-0011] Padding check failed (1).
    g_lane\[1\].u_lane/_3425_
   [ERROR DPL-0033] detailed placement checks failed.

``_3425_`` is an and2_0, which the stage had locked, and a new cell was legalized against its west side, where npc.2 needs a free site. The stage now leaves tie cells and and2_0 cells free in that legalization (168e59b), and routes their nets again if they move. The second ECO passed the check (898 cells moved, 4,118 nets to route again) and went on to its route.

The second ECO (commit 168e59b) ran for 10,765 s on 8 threads:

.. code-block:: text

   eco: antenna repair added 2348 diodes and removed the wires of 433 nets in 24 s
   eco: 2312 cells new or resized, 3083 added
   eco: 898 cells moved, 4118 nets to route again
   eco: wires of 3335 nets removed
   eco: incremental global route took 119 s
   eco: detailed route to round 16 at 8 threads took 6641 s
   eco: 77 router markers after the ECO, 1 before
   eco: 202 antenna violations after the route, 269 before
   eco: detailed route after antenna repair 1 took 3693 s
   eco: 116 router markers and 64 antenna violations after antenna repair 1
   eco: 0 unrouted nets
   eco: after repair: setup WNS -1.576 ns, TNS -4.415 ns at ss
   eco: after repair: hold WNS 0.326 ns, TNS 0.000 ns at ss; WNS 0.027 ns, TNS 0.000 ns at ff
   eco: after repair: 1667 slew and 1 capacitance violations
   Error: eco.tcl, 83 invoked "return" outside of a proc.
   make: *** Deleting file 'build/flow/5_3_eco.odb'

The repairs on the extracted route (1,574 cells resized, 465 buffers, 3 cells sized for setup, 270 hold buffers) took under a minute, and the route of their nets took the rest. Its first round left 52,387 markers, so the router was laying the 4,118 nets almost anew between held wires; its rounds took up to 13 minutes each on 8 threads. Hold was met at both corners. Setup was worse than before the ECO: the worst endpoint is ``u_reader/streaming`` at -1.58 ns, then ``u_reader/walking`` at -0.64 ns and ``u_reader/bank_q[2]`` at -0.56 ns, where the repair's own estimate had ended at +0.120 ns. The paths themselves were not read before the database was lost. The antenna round took 138 of the 202 antenna nets away and added 39 router markers.

The route session had written ``5_3_eco.odb`` before this report, but it ended on the ``return`` that hands control back from its branch of the script. That ``return`` stands outside any procedure in the session's main script, and the session had never reached it before: every earlier ECO route ended on the refusal that a632001 removed. The parent stage took the error for a failed route, and make deleted the database. The session now ends with ``exit`` (commit cc9cca9), and a three-line script with the old form was seen to fail (``rc=1``, the same message) and with the new form to pass. The route session was started again by hand from the stage's ``5_3_eco_placed.odb`` (run n4b), with the same 8 threads, and stopped after a few minutes in favour of n4f below, since it would have needed the same three hours.

Setup before the ECO
--------------------

The worst setup paths before the ECO were read on n4's routed database with the ECO's extraction at ss (a probe in a scratch folder, not committed). They are rasterizer input paths that cross the die twice. ``rast_rsp_ready`` enters on the east edge at x 3,132 um, runs through seven repair buffers (``wire5893`` to ``wire5887``, 2.5 ns) to ``input80`` and ``u_reader/_3102_`` at x 1,435 um, in the row gap beside the reader's bank registers. It then comes back east through ``u_reader/wire3987`` (a buf_16 driving 0.500 pF, 0.691 ns of wire to the next buffer at a slew of 1.431 ns) and ``wire3986`` to ``u_reader/streaming`` at x 3,072 um:

.. code-block:: text

   Startpoint: rast_rsp_ready (input port clocked by core_clk)
   Endpoint: u_reader/streaming$_DFF_PN0_
                            4.600    7.680 ^ input external delay
                   1.431    0.691   12.534 ^ u_reader/wire3986/A (sky130_fd_sc_hd__buf_16)
                                    13.734   data arrival time
                                    13.473   data required time
                                    -0.261   slack (VIOLATED)

``u_reader/bank_q[2]`` (-0.86 ns, from ``rast_req_tile[3]``) sits at x 1,507 um, beside the same gate. The cure is in placement: the reader's port logic belongs beside the rasterizer pins, as the plan places it, and here it is pulled to the middle of the gap. Not tried.

Run n4f: the ECO with the whole design routed again
---------------------------------------------------

The ECO's route between held wires cost three hours and left 116 markers, where the whole first route took 37 minutes to one. The stage now removes every signal wire once its repairs are legalized and their nets globally routed, so that the route session lays the whole design afresh on the guides (``ECO_REROUTE_ALL``, on by default, commit 101a6c2). Run n4f ran ``make eco THREADS=8 ECO_ANTENNA_ROUNDS=0`` from n4's routed database, so that the antennas it leaves go to sign-off without another route, then ``make gds`` and the sign-off run. Its repairs matched n4's, and it removed the wires of 56,076 more nets:

.. code-block:: text

   eco: 898 cells moved, 4118 nets to route again
   eco: incremental global route took 131 s
   eco: wires of 56076 more nets removed, so that the whole design is routed again

Run n5: ``make signoff`` from a clean checkout
---------------------------------------------

Run n5 started ``make signoff JOBS=6`` in a clean clone of commit 168e59b with an empty build folder. Its global route found no overflow (demand 721,783, as in it100), and then stopped on a line that 10d6ea7 had dropped (``can't read "start"``). Commit df2dd95 restores it, and the run started again at df2dd95 from the stages it had built. The global route again had no overflow before or after the diodes, and the detailed route on 6 threads ended as n4's had on 8:

.. code-block:: text

   groute: 0 tracks of overflow after antenna repair, 0 away from the SRAMs' edges
   droute: 0 unrouted nets
   droute: WARNING 1 routing violations and 269 antenna violations left to sign-off

The run was stopped in its ECO stage once n4's route session had shown the ``return`` fault, since its own route session would have ended the same way three hours later. ``make signoff`` from a clean checkout therefore reaches a routed database now, and has not yet reached a sign-off run.

Run n4f was still in its route session when the machine that ran it was replaced, and its build folder was lost with it, so it has no result. Run n6 (``n6-signoff.rst``) made the same ECO from an empty build folder and took it through sign-off.
