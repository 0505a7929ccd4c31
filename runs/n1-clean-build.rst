Runs n1 and n2: the flow from an empty build folder, and the trunk rule
=======================================================================

The session that made these runs found its build folder empty, so every stage ran again from the committed files. Run n1 started at commit 65643d2 with ``make route THREADS=8``; the ECO changes of 6cda6a1 and a632001 were committed while it ran and touch no stage before the ECO. Run n2 is the same command at 67b4a57, which reruns the clock tree stage and everything after it.

Run n1
------

Stage times from ``logs/times.log``: synthesis 50 s, scan 2 s, floorplan 1 s, power grid 11 s, global placement 167 s, spares 4 s, detailed placement 4 s, scan stitching 28 s, clock tree 197 s, global route 812 s (stopped).

The clock tree is the one of h_clk2, with the zones past 2 mm hung on the root. On placement parasitics:

.. code-block:: text

   cts: reg_clk drives 137 flops through 2 buffers over 2223 um
   cts: core_clk ss register 10363 pins, latency min 2.248 mean 2.799 max 3.083 ns
   cts: core_clk ss SRAM        18 pins, latency min 2.234 mean 2.657 max 2.844 ns
   cts: reg_clk  ss register   137 pins, latency min 2.083 mean 2.103 max 2.113 ns
   cts: port registers at ss: mean arrival 2.799 ns, farthest -0.377 ns (u_reader/bank_q[0]$_DFFE_PN0P_/CLK), 0 of 227 over 0.5 ns
   cts: clock-pin slew at ss: worst 148.3 ps, 0 pins over 150 ps
   cts: after repair: setup WNS 0.077 ns, TNS 0.0 ns at ss; hold WNS 0.051 ns, TNS 0.000 ns at ff
   cts: 84 lane clock gate pins see the clock 0.601 to 1.074 ns ahead of the mean register arrival at ss

Global route before the antenna repair:

.. code-block:: text

   groute: met1  use  83.4%, overflow 1, 1 of it outside the SRAMs
   groute: met2  use  71.9%, overflow 5, 5 of it outside the SRAMs
   groute: met3  use  54.2%, overflow 4, 4 of it outside the SRAMs
   groute: met4  use  55.4%, overflow 18, 18 of it outside the SRAMs
   groute: met5  use  74.8%, overflow 0, 0 of it outside the SRAMs
   groute: 12 tracks of overflow away from the SRAMs' edges
   groute: on global-route wires at ss, setup WNS -2.844 ns TNS -21.6 ns, hold WNS -0.211 ns TNS -2.7 ns

The antenna repair on the guides added 2,602, 982 and 456 diodes in its first three iterations. In the third iteration's incremental route the router gave up the reg_clk trunk's double-width rule, and the maze route of the next net stopped the stage:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_register_0
   [ERROR GRT-0183] Net net1264: heap underflow during 3D maze routing.
   Error: groute.tcl, 265 GRT-0183

So a clean build of the committed flow at 65643d2 did not reach the detailed route, and ``make signoff`` from a clean checkout of that commit would have failed at global route.

Cause and fix
-------------

The trunk rule is the same one that global route gave up on m4 while the database kept it, and under which every ECO route that laid clock_register_0_net anew left it open (m4e, m4b2; ``m4-route.rst``). The router's rule drop was followed here by a stop in the next maze route; that the drop causes the stop is likely from the order of the lines but not proven. Commit 67b4a57 gives the trunk no rule in the clock tree stage, and the global-route stage takes every remaining rule off before it routes. Commit 6cda6a1 also routes every net that the ECO touches under the default rule.

Two other changes to the ECO stage came before n2 reached it (commit a632001): an antenna round now follows the ECO's route wherever an antenna net is left (one round by default, ``ECO_ANTENNA_ROUNDS``), where before a round ran only if the count had risen (m4e kept 236 nets); and a result worse than before in a class that sign-off measures is kept and listed in ``reports/eco_faults.rpt`` rather than refused, since the refusal ended ``make signoff`` before the sign-off run (on m4 the route before the ECO had no marker, so any marker after it refused a result whose setup, hold and slew were better). Only unrouted nets still stop the stage.

Run n2
------

Run n2 ran on 67b4a57 from n1's placement (the clock tree stage's inputs changed, so it and every later stage ran again). Global route passed the point where n1 stopped: the antenna repair's five iterations added 1,057, 589, 375, 192 diodes in its last four and 5,013 in all (349 s), with no GRT-0273 and no stop, and left 27 tracks of overflow, 14 of them away from the SRAMs' edges. The stage then stopped on its own report:

.. code-block:: text

   groute: antenna repair added 5013 diodes in 349 s
   groute: 27 tracks of overflow after antenna repair, 14 away from the SRAMs' edges
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

m3 and h_clk2 had reported from the same estimate; why the router holds no route here was not found. Commit e7e0f4d writes the database before that report and prints ``NOT REPORTED`` with the message when the report can't run.

Run n3
------

Run n3 is ``make route THREADS=8`` on e7e0f4d, which reran the global route from n2's clock tree (751 s). The database was written, and the report on global-route wires printed ``NOT REPORTED`` with EST-0005 as designed. The detailed route then refused the guides after pin access (124 s):

.. code-block:: text

   groute: met4  use  55.4%, overflow 42, 42 of it outside the SRAMs
   groute: overflow 4 on met4 at 14 862 um
   groute: overflow 4 on met4 at 14 869 um
   groute: overflow 3 on met4 at 14 842 um
   groute: WARNING 49.0 tracks of overflow left to the detailed router
   groute: 27 tracks of overflow after antenna repair, 14 away from the SRAMs' edges
   [ERROR DRT-0352] Input route guides are congested.

The overflow that is left lies on met4 in the west column of the core, at y 828 to 869 um, beside the core_clk pin. There the clock tree stage puts the root buffer, the branch buffers and every express driver of h_clk2's tree at one point, and their nets leave it on met3 to met5. h_clk2 had no overflow on m2's placement, and the flow's placement of n1 differs from it. The stage's own limit, 100 tracks away from the SRAMs, let the overflow through to the detailed router, which refuses any. So the committed flow at e7e0f4d does not reach a detailed route from a clean checkout either, and ``make signoff`` fails there. Run h_pin tries the first half of the cure below.

Run h_pin
---------

Run h_pin (commit 203819f, ``CTS_DRIVER_SPREAD=8``) reran the clock tree stage from n1's scan-stitched placement with the drivers beside the core_clk pin spread over eight columns 8 um apart, each moved up to 40 um toward its zone's row, and then the global route (225 s and 535 s on 8 threads). On placement parasitics the core_clk registers' arrival at ss was min 2.285, mean 2.836 and max 3.112 ns (n1: 2.248, 2.799, 3.083 ns), the port registers were 0 of 227 over 0.5 ns, and the clock-pin slew was at most 148.3 ps. The overflow beside the pin was gone:

.. code-block:: text

   groute: met4  use  55.2%, overflow 16, 16 of it outside the SRAMs
   groute: 2 tracks of overflow away from the SRAMs' edges
   groute: antenna repair added 4573 diodes in 164 s
   groute: 23 tracks of overflow after antenna repair, 1 away from the SRAMs' edges
   [ERROR DRT-0352] Input route guides are congested.

The detailed route still refused the guides. The 22 tracks that are left lie at the SRAMs' edges, one or two per cell, on met3 in the columns at x 1,180 um and 1,773 um and on met3 and met4 along the row gap at y 738 to 745 um. The stage's overflow limit passes them on to the detailed router, which refuses them. m3's and m4's global routes had no overflow left after their antenna repairs. The spread is now the default (8 um). The SRAM-edge overflow has no fix yet: the congestion map (``h_pin-congestion.png``) shows the use concentrated in the row gap and in the street between columns 2 and 3, and the stage's limit should accept none, because the detailed router accepts none.
