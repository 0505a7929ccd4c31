Run m4: resistance-aware route, and the ECO stage with the route's antenna repair
=================================================================================

Run m4 takes m2's clock tree through the resistance-aware global route of run h_clk (5,405 diodes on the guides, no overflow), the detailed route, and the ECO stage. Run m4e takes the ECO's database to the final stage, GDS and a full sign-off run. Run m4r routes m4's open clock net again, and m4rf signs that off. Runs m4b and m4b2 are a second ECO round, on m4's ECO database and on m4r's. The flow is that of commits fa325c5 to 55033da.

Antennas
--------

On m3 each antenna round after the detailed route rerouted the design from tens of thousands of markers (3,675 s and 5,694 s) and left 226 markers. The repair had also run five iterations on a detailed route, which it warns against (GRT-0121), and on m3's first round the later four added 930 of the 3,444 diodes. The detailed-route stage now leaves the antennas alone by default (``DROUTE_ANTENNA_ROUNDS``), and the ECO stage repairs them with one iteration before its own edits, so that one route places the diodes' wires and the ECO's. The repair removes the wires of each net that gets a diode.

Detailed route and ECO
----------------------

The first pass of the detailed route reached no marker after 15 rounds (2,942 s on 7 threads), with 304 antenna nets. The ECO stage then ran on 7 threads::

    eco: 304 antenna violations before the ECO
    [INFO GRT-0015] Inserted 2673 diodes.
    eco: antenna repair added 2673 diodes and removed the wires of 481 nets in 29 s
    eco: before repair: setup WNS -1.136 ns, TNS -13.162 ns at ss
    eco: before repair: hold WNS -0.320 ns, TNS -0.778 ns at ss; WNS -0.224 ns, TNS -4.364 ns at ff
    eco: before repair: 4265 slew and 13 capacitance violations
    eco: 2314 cells new or resized, 3398 added
    eco: wire6783 moved furthest in legalization, 251.7 um
    eco: 882 cells moved, 4088 nets to route again
    eco: detailed route to round 16 at 7 threads took 6470 s
    eco: 90 router markers after the ECO, 0 before
    eco: 236 antenna violations after the route, 304 before
    eco: after repair: setup WNS -0.910 ns, TNS -16.612 ns at ss
    eco: after repair: hold WNS 0.074 ns, TNS 0.000 ns at ss; WNS -0.099 ns, TNS -0.457 ns at ff
    eco: after repair: 1775 slew and 3 capacitance violations

The router's markers fell from 63,733 after its first round to 1,065 after the ninth and 90 after the sixteenth. The stage refused its result, since it left 90 markers where the route had none, but wrote the database, and m4e went on from it.

The repair aimed at +0.05 ns of setup slack on its estimate, and the route gave -0.910 ns. Before the ECO the worst paths ran from the reader to bank 4's read address (-1.136 ns); after it they run from the slot's copy index to lane 0's copy pointers (-0.910 ns). The repair estimates the nets that it makes or changes from their placement, and the legalization moved repair buffers up to 252 um. The 236 antenna nets left have no diode and exceed the side-area ratio of 400 by up to half on met2 to met4 (bank_read_data[78], 505.74 on met2). They are nets that the ECO's route laid anew, and no repair followed it, since the stage repairs after its route only where the count rose.

Sign-off of m4e
---------------

``signoff run signoff/dlp_top.toml -D flow=build/m4e -j 6`` took 2,105 s and ended ``SIGNOFF FAIL``: 21 groups passed, parasitics failed, and routing, antenna, DRC, LVS, slack, clocks, electrical and record were open. The final stage rebuilt one decap beside an and2_0 and listed the one logic pair that still breaks npc.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - m3n (no ECO stage)
     - m4e
   * - setup at ss, functional mode
     - -1.973 ns
     - -0.910 ns (63 endpoints, slot copy index to lane 0's copy pointers)
   * - hold at ss / tt / ff
     - -0.873 / -0.715 / -0.521 ns
     - met / -0.087 / -0.099 ns (5 endpoints, lane 2's tile_next scan inputs)
   * - recovery in shift mode
     - -0.094 ns
     - -0.378 ns (core_rst_n to the reader's read_q)
   * - slew / capacitance pins over at ss
     - 4,771 / 19
     - 1,775 / 3
   * - core_clk port-register skew at ss
     - 0.729 ns (91 of 226 over)
     - 0.520 ns (2 of 226 over)
   * - antenna nets
     - 42
     - 236
   * - router check: shorts, spacing and area rules
     - 194 markers, 76 shorts
     - 29 shorts, 90 rule markers (met1 short 51, met1 spacing 15, met2 short 8)
   * - DRC
     - 46
     - 24 (m1.2 14, m2.2 4, m3.6 2, m4.4a 2, ct.2 1, npc.2 1)
   * - LVS
     - 10 shorts
     - 8 shorts, 1 open
   * - parasitics
     - pass
     - fail: clock_register_0_net open

The markers, DRC and LVS shorts lie at x 1,900 to 1,960 um, y 1,000 to 1,340 um, among u_regs, the traverse and lane 2, next to the corner of bank 2's SRAM where m3's markers were. The one npc.2 marker is the a21boi_0 beside an and2_0 that the final stage lists, whose placement predates the and2_0 padding.

The open is clock_register_0_net, the trunk net from the clock port's first buffer at x 12 um to the register tree's buffer at x 1,901 um. Global route had dropped its double-width rule for congestion::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_register_0

The net kept the rule in the database. The ECO's route laid it anew (617 wire entries before, 892 after) and left it in two pieces with two met3 and met4 stubs under the minimum area at x 447 um and 794 um, without a marker of its own. The flow has no check of its own for opens, and sign-off's routing, LVS and parasitics checks each found it.

Not run on m4e: the views, the B step, and the clock report at tt and ff.

Second ECO round and the open net
---------------------------------

Run m4b started a second ECO round from m4's ECO database with 12 router rounds. Its first extraction read setup at -0.170 ns, hold met at ss and -0.091 ns at ff, and 1,481 slew pins over, with 1,584 new diodes whose nets had no wires yet. Its repair added 103 cells and resized 284, moved 150 and left 672 nets to route. The router found the open net as it read the database, and stopped at the end of its fourth round::

    Error: checkConnectivity break, net clock_register_0_net
    [ERROR DRT-0206] checkConnectivity error.

So a database with an open net can't go through another ECO round. Run m4r removes that net's wires and routes it again from a new global route (``flow/reroute.tcl``, ``REROUTE_NETS``), and the router's rounds took the other markers down as well.

Run m4r routed the net again in 3,164 s on 4 threads, and its 16 rounds took the router's markers from 90 to 25. Run m4rf is m4r's database through the final stage, GDS and a full sign-off run (2,153 s at ``-j 8``), which ended ``SIGNOFF OPEN``: 22 groups passed, parasitics among them, and routing, antenna, DRC, LVS, slack, clocks, electrical and record stayed open. Timing, slew and antennas read as on m4e within 2 ps and two pins. The routing check found 23 rule markers (met1 short 17, met1 spacing 3, met2 spacing 2, mcon spacing 1) and 15 shorts, DRC 9 markers (m1.2 5, m2.2 2, ct.2 1, npc.2 1) and LVS 3 shorts, one of them joining VPWR, VGND and g_lane[2].lane_data[21], all at x 1,917 to 1,952 um. Scan shift passed through all 8 chains of m4rf's netlist.

Run m4b2 is the second ECO round on m4r's database, with 10 router rounds on 7 threads::

    eco: antenna repair added 1584 diodes and removed the wires of 356 nets in 30 s
    eco: 387 cells new or resized, 1687 added
    eco: 150 cells moved, 672 nets to route again
    eco: detailed route to round 10 at 7 threads took 1527 s
    eco: 12 router markers after the ECO, 25 before
    eco: 83 antenna violations after the route, 236 before
    eco: after repair: setup WNS -0.376 ns, TNS -0.420 ns at ss
    eco: after repair: hold WNS 0.389 ns, TNS 0.000 ns at ss; WNS 0.072 ns, TNS 0.000 ns at ff
    eco: after repair: 1314 slew and 0 capacitance violations

The stage refused the result, since its first extraction had read setup at -0.170 ns with the 356 nets of the new diodes still unrouted, but wrote the database. The two setup misses left are u_reader/walking (-0.38 ns) and a copy pointer of lane 1 (-0.04 ns).

Sign-off of m4b2 (``-j 12``, 2,094 s) ended ``SIGNOFF FAIL``: parasitics failed, because the ECO's route had left clock_register_0_net open again, with the same met3 and met4 stubs at x 446.66 um and 793.50 um as on m4e and two met5 pieces under the minimum width at x 1,817 um and 1,898 um. The router's log shows no connectivity break, neither as it read the database nor in its check at the end of the route (m4's ECO route likewise), so the break arises as the wires are written back or later. Where exactly was not found, and the reroute stage, which routes the net from a new global route, joined it on m4r. The other groups read:

.. list-table::
   :header-rows: 1

   * - Figure
     - m4rf
     - m4b2
   * - setup at ss, functional mode
     - -0.910 ns (63 endpoints)
     - -0.376 ns (2 endpoints, u_reader/pointer_q[10] to u_reader/walking)
   * - hold at ss / tt / ff
     - met / -0.087 / -0.099 ns
     - met at every corner
   * - shift mode on core_rst_n, recovery / max delay
     - -0.379 / -0.257 ns
     - -0.430 / -0.346 ns
   * - slew / capacitance pins over at ss
     - 1,777 / 3
     - 1,314 / 0 (worst 4.217 ns at the output rast_rsp_data[4])
   * - port-register skew at ss
     - 0.520 ns
     - 0.517 ns
   * - antenna nets
     - 236
     - 83
   * - router check: rule markers / shorts
     - 23 / 15
     - 14 / 5, besides the open net's stubs
   * - DRC
     - 9
     - 11 (m3.6 2, m4.4a 2, m5.1 2 and m5.4 2 on the open net's stubs, m1.2 1, m2.2 1, npc.2 1)
   * - LVS
     - 3 shorts
     - 3 shorts among u_regs cells, 1 open

No time was left in the session for another reroute of the trunk net and a sign-off run, so m4b2 stays as the best timing and m4rf as the database that signs off ``OPEN``. Not run on m4b2: the clock report, hub report, scan shift, views and the B step.
