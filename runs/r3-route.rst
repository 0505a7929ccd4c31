r3: the wider channels and the balanced clock tree, routed
=========================================================

r3 takes the frozen RTL (f2bc55c) through the flow of commit 913db83: the 180 um read channel and 250 um gap of p14, free placement at density 0.5, the clock tree that balances the port registers and splits leaf nets for slew, global route, four rounds of detailed routing, fill and GDS. Synthesis and scan replacement are p8's, which the RTL freeze leaves unchanged. The detailed route ran on 6 threads, the other stages on 4, beside r2.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Floorplan, grid, placement, spares, legalization
     - 326 s
     - 175 spare groups, 2.47% of the cell area, every cell within 142 um of one
   * - Scan stitching
     - 52 s
     - eight chains, as r1
   * - Clock tree
     - 386 s
     - 3,082 cells added, 1,190 of them for hold; setup +0.003 ns at ss and hold +0.048 ns at ff (placement parasitics)
   * - Global route
     - 97 s
     - no overflow
   * - Detailed route (6 threads)
     - 5,422 s
     - 15,303 router markers after four rounds, no unrouted net, 810 antenna violations
   * - Fill and GDS
     - about 60 s
     - 70,300 logic cells, 56,521 taps, 281,679 decaps and 34,062 fill cells

.. code-block:: text

   cts: core_clk ss register 11095 pins, latency min 1.952 mean 2.998 max 3.806 ns
   cts: core_clk ff register 11095 pins, latency min 0.711 mean 1.127 max 1.433 ns
   cts: port registers at ss: mean arrival 2.999 ns, farthest -0.420 ns (g_lane[0].u_lane/tile_head[69]$_DFFE_PP_/CLK), 0 of 230 over 0.5 ns
   cts: clock-pin slew at tt: worst 100.0 ps (u_fetch/words[2][23]$_DFFE_PP_/CLK), 0 pins over 150 ps
   cts: after repair: setup WNS 0.003 ns, TNS 0.0 ns at ss; hold WNS 0.048 ns, TNS 0.000 ns at ff
   Total          4196386        658892           15.70%             0 /  0 /  0
   groute: on global-route wires at ss, setup WNS -0.763 ns TNS -4.3 ns, hold WNS 0.269 ns TNS 0.0 ns
   [INFO DRT-0199]   Number of violations = 97342.
   [INFO DRT-0199]   Number of violations = 66818.
   [INFO DRT-0199]   Number of violations = 62902.
   [INFO DRT-0199]   Number of violations = 18671.
   droute: 15303 routing violations

Global route had no overflow for the first time. The worst setup paths on its wires were the fetch's buffer count (``u_fetch/stored[3]``, -0.763 ns) and the reader's bank register (-0.641 ns); after extraction of the detailed wires both met. The detailed route started from 97,342 markers, against 115,196 in r1, and left 15,303, against 18,241. Its markers are spread more evenly (the worst 250 um square holds 2,965, against 6,203), but 12,270 of them are still met1 shorts and spacing in the lane cluster, which now sits in the wider gap and the middle street (``r3-final.png``). Global route at full met1 capacity gives guides that the router can't keep there, and four rounds are too few.

.. image:: r3-final.png

Sign-off
--------

``signoff run signoff/dlp_top.toml -D flow=build/NAME --only layout,timing,equiv,structure,crossings -j 6``, so the function checks, DRC and LVS did not run on r3. It ended ``SIGNOFF FAIL``, and the two failures are sign-off asking for pending rows to be removed, since nothing fails under them any more:

.. code-block:: text

   FAIL  slack        45 of 46 items passed, 309 s
           fail pending/*: nothing fails under the pending row dlp_top:slack: remove the row
   FAIL  clocks       16 of 17 items passed, 469 s
           fail pending/*: nothing fails under the pending row dlp_top:clocks: remove the row
   OPEN  routing      4 of 19 items passed, 722 s
   OPEN  antenna      0 of 1 items passed, 175 s
   OPEN  electrical   7 of 19 items passed, 307 s
   SIGNOFF FAIL dlp_top (not signed off): 13 passed; failed: slack, clocks; open: routing, antenna, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - r2 (first floorplan and tree)
     - r3
   * - Setup WNS at ss
     - -0.734 ns
     - +0.145 ns
   * - Hold WNS, worst corner
     - -0.124 ns (tt)
     - +0.017 ns (ff)
   * - Port registers from core_clk's mean arrival
     - 0.690 ns, 40 over 0.5 ns
     - 0.471 ns
   * - Clock-pin slew
     - 210.8 ps at tt, 71 pins over 150 ps
     - 105.5 ps
   * - Router markers (sign-off's count)
     - 25,065
     - 17,472
   * - Antenna nets
     - 871
     - 810
   * - Slew over 0.75 ns at ss
     - 3,266 pins, up to 3.031 ns
     - 2,092 pins, up to 2.106 ns
   * - Capacitance over the limit at ss
     - 23 pins
     - 11 pins
   * - Power, static drop
     - 199.0 mW, 0.97%
     - 200.4 mW, 1.00%

Setup, hold and the clock checks now pass in both modes at every corner, on parasitics extracted from a route that still has markers; the hold margin at ff is 17 ps. The pending rows for slack and clocks were removed, and the global-route overflow row too.

Not checked
-----------

DRC, LVS and the function checks did not run on r3. The ECO stage was not run, and would be needed for the scan enable's slew. The floorplan check on r3's final database found three cells that the clock tree and its repair added at 151 to 160 um from a spare group (``clock_sram_2``, ``clock_sram_10``, ``wire6254``). The spare stage now also lines the outer channel beside the pointer SRAM, runs two lines along the taller gap and gives a group to any cell more than 130 um from one. Run p15 took r3's placement through the new spare stage and the clock tree: 199 groups, 2.63% of the cell area, every cell within 146 um, and the floorplan check passed; it was not routed. The global route's congestion picture is ``r3-congestion.png``. ``make signoff`` has not run on this flow from a clean checkout; r2 is the last such run.
