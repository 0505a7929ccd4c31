m2: the 4-lane build through the clock tree and into routing
=============================================================

Run m2 is the first layout of the 4-lane RTL (freeze commit c54dcb0) with the stitch stage's scan-enable tree and SRAM read buffers and the scripted clock tree. It was built with ``make cts FLOW_DIR=build/m2`` at commit f7fe21a on 8 threads, and global route was run at commit 22b7ee0. Run m2r is the detailed route of m2's global route without the global-route repairs, which is what ``flow/groute.tcl`` does by default from commit 1dbd70e.

Stages and figures
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis, scan, floorplan, power grid
     - 73 s
     - 10,500 flops replaced by scan flops, core at 46%
   * - Placement, spares, legalization
     - 245 s
     - 60,684 cells, 691,240 um2 (taps and SRAMs aside), 214 spare groups of 21,688 um2
   * - Stitch
     - 39 s
     - 8 chains (7 x 1,480 or 1,481 core_clk flops, 137 reg_clk flops), 10 constant outputs with a tie at the pin, a scan-enable tree of 1,271 buffers to 10,504 loads, 288 SRAM read outputs buffered at their pins
   * - Clock tree
     - 236 s
     - 1,809 cells added, setup +0.072 ns at ss, hold +0.050 ns at ff (placement parasitics)
   * - Global route (m2)
     - 100 minutes, stopped
     - no overflow, then 1,394 repair cells and 2,345 diodes; the antenna repair's incremental route stopped with GRT-0232
   * - Global route without repairs (m2r)
     - 8 minutes
     - no overflow on any layer (met1 83.5%, met2 71.5%, met3 54.2%, met4 55.4%, met5 75.0% used)
   * - Detailed route (m2r)
     - 2,636 s, then stopped after 100 minutes more
     - 0 markers after 15 rounds, then 957 nets over the antenna ratio; 7,215 diodes, and the route after them stood at 6,684 markers after eight rounds

The clock tree stage reported these latencies of the rising edge at the register clock pins, on placement parasitics:

.. code-block:: text

   cts: core_clk ss register 10363 pins, latency min 2.380 mean 2.909 max 3.223 ns
   cts: core_clk ss SRAM        18 pins, latency min 2.442 mean 2.739 max 2.897 ns
   cts: reg_clk  ss register   137 pins, latency min 2.007 mean 2.027 max 2.037 ns
   cts: clock-pin slew at ss: worst 149.1 ps, 0 pins over 150 ps
   cts: 84 lane clock gate pins see the clock 0.568 to 1.033 ns ahead of the mean register arrival at ss

Each lane clock gate was cloned once for each group of nearby leaves (84 copies for the 4 gates), so that a copy sees the clock close to its registers. On placement parasitics the gates see the clock at most 1.033 ns before the mean arrival, against 2 ns in r3 and the B step's budget of 1.0 ns.

Global route
------------

On the global route's wires the clock is much slower than on the placement estimate, and the registers' arrivals spread:

.. code-block:: text

   groute: on global-route wires at ss, setup WNS -1.774 ns TNS -12.8 ns, hold WNS -0.408 ns TNS -5.0 ns
   network latency g_lane[0].u_lane/copy_pointer[9]$_DFF_P_/CLK   2.326 (min)
   network latency u_reader/read_q[7]$_DFF_PN0_/CLK               4.713 (max)

The express wires from the pin to the zone inverters cause it. Their guides run a large part of their length on met1 and met2, although ``set_routing_layers -clock met3-met5`` is set. ``clock_express_16_net`` has guides of 406 um on met1, 1,572 um on met2, 1,639 um on met3 and 420 um on met4, and its wire of 0.642 pF adds 1.58 ns before the next buffer at ss. The express wires keep the default rule, because with a non-default rule on all 41 of them global route kept overflow around the pin. Whether the detailed route keeps the clock on met1 and met2 will show in the clock report on the routed database.

The worst setup path runs from ``u_reader/read_q[3]`` to ``u_reader/read_q[4]`` through a repair buffer with 1.1 pF of wire and seven wire buffers. The reader's flops are spread over the field: ``read_q[4]`` is clocked from zone 0, near the clock pin in the west, and ``read_q[3]`` from zone 35 in the east. Placement keeps no unit together, and the layout picture (``m2-placed.png``) still shows the lanes, free maps, reader and slot packed along the gap and the street between columns 2 and 3, as in r3.

On m2, repair at global route (slew and capacitance with 20% margin, hold at 50 ps, antenna diodes, each followed by an incremental route) took 100 minutes, most of it in single-threaded incremental routes, and the incremental route inside ``repair_antennas`` then stopped:

.. code-block:: text

   [INFO RSZ-0038] Inserted 1141 buffers in 910 nets.
   groute: after repair of slew and capacitance at ss, setup WNS -1.146 ns TNS -5.0 ns, hold WNS -0.408 ns TNS -5.3 ns
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   groute: repair added 1394 cells in 1358 s
   [INFO GRT-0015] Inserted 2345 diodes.
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The global-route stage now writes its database without repair unless ``GROUTE_REPAIR=1``. The detailed route repairs antennas, and the ECO stage repairs slew, capacitance, setup and hold on extracted wires.

Detailed route
--------------

The first detailed route of m2r converged on 8 threads. Its markers fell from round to round as follows, and the route was clean after round 15:

.. code-block:: text

   53118 23411 21701 3517 478 96 72 36 33 33 30 22 3 3 0
   droute: pass 1 took 2636 s, 0 routing violations
   droute: 957 antenna violations

``repair_antennas`` with a ratio margin of 30 then added 5,944, 648, 334, 194 and 95 diodes in its five iterations. Legalizing 7,215 diodes moved the cells around them, and the detailed route after them started at 72,439 markers and fell slowly (26,798, 22,883, 13,242, 9,250, 7,666, 7,065 and 6,684) at up to 20 minutes a round. It was stopped after eight rounds, since it would not have converged within the session.

The global-route stage now repairs antennas on its guides, with congestion allowed in the incremental route, so that the diodes are placed before the detailed route lays any wire. Run m3 did so on m2's clock tree at commit 4fac085. Its five iterations added 2,661, 773, 445, 212 and 146 diodes (4,237 in 1,272 s, most of it in single-threaded incremental routes), with no overflow left, and setup and hold on the global route's wires fell further:

.. code-block:: text

   groute: antenna repair added 4237 diodes in 1272 s
   groute: 0 tracks of overflow after antenna repair, 0 away from the SRAMs' edges
   groute: after antenna repair at ss, setup WNS -2.022 ns TNS -47.5 ns, hold WNS -0.808 ns TNS -6.8 ns

m3's detailed route on 8 threads was clean after 17 rounds (3,029 s), and 309 nets were then over the antenna ratio, against 957 on m2r:

.. code-block:: text

   60917 30029 27914 5234 939 380 257 150 129 105 43 6 5 4 4 4 0
   droute: pass 1 took 3029 s, 0 routing violations
   droute: 309 antenna violations

Its antenna repair and the route after it were still running at the end of the session.

Not done
--------

The ECO stage, GDS and sign-off of the 4-lane build have not run. The clock's express wires on met1 and met2, the reader's spread, and the crowding along the gap are not fixed.

.. image:: m2-congestion.png
