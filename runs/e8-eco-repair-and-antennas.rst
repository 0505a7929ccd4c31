Runs e7, e8, x1 and x2: repair on the ECO's global route, and antennas after its route
=====================================================================================

All four start from run n8's databases (commit d321b5e, a clean clone): e7 and e8 run the ECO stage on n8's detailed route with ``make`` at 7 threads, from a copy of n8's folder; x1 and x2 are probes on run e6's ECO database (61b80bc's ECO stage on the same route). None of them is a clean checkout. The figures are the stage's own lines in each log.

Why
---

Run e6 left two classes open that the ECO stage itself caused:

- 703 slew pins at ss after its route, where its repair had left none on the extraction of the route before it. The repair judged wires that the stage's whole-design global route then replaced.
- 535 antenna nets, against 276 before the stage. Its 2,206 diodes had been placed for the replaced route: 551 of the violations in its report are on nets without a diode (side-area ratio over 400), most between 400 and 1,500.

e7 and e8: repair on the new global route
-----------------------------------------

The stage now repairs slew and capacitance, and then hold with its 0.08 ns margin, on the whole-design global route's estimate, and routes the new cells' nets incrementally. e8 then also repaired antennas on that global route, as the global-route stage does (``repair_antennas`` with 5 iterations and a 30% margin). e7 was the same without the hold repair; it was stopped at the start of its detailed route, once its estimate after the antenna repair read hold at -0.539 ns at ss.

.. list-table:: e8, the stage's lines
   :header-rows: 1

   * - Point in the stage
     - Setup at ss
     - Hold at ss; at ff
     - Slew; capacitance pins
   * - Whole-design global route (229 s), its estimate
     - -0.376 ns
     - 0.202 ns; -0.070 ns
     - 498; 1
   * - After the repair of slew and capacitance (293 cells with the hold repair, 98 s)
     - -0.369 ns
     - 0.107 ns; -0.092 ns
     - 8; 0
   * - After the antenna repair (1,238 diodes, 46 s)
     - -0.366 ns
     - -0.520 ns; -0.380 ns
     - 60; 0
   * - After the detailed route (3,269 s, 0 markers, 237 antenna nets), extracted
     - +0.210 ns
     - -0.734 ns; -0.462 ns
     - 195; 0

The detailed route reached no marker, the slew pins fell from e6's 703 to 195 and the antenna nets from 535 to 237, but hold failed. The worst path, u_decode/gather_pc[23] to the scan input of u_decode/cmd_pc[26], had its capture clock at 4.675 ns against 2.993 ns at the launch: clock_express_35_repeater drove 0.608 pF, and clock_zone_35 behind it took 1.837 ns. The antenna repair had given that clock net a diode (ANTENNA_3885), and the repair's own incremental route had laid the net again:

.. list-table:: clock_express_35_repeated_net
   :header-rows: 1

   * - Database
     - Wire length
     - Diodes
   * - n8, detailed route
     - 1,625 um
     - 0
   * - e6, after the ECO
     - 1,836 um
     - 0
   * - e8, after the ECO
     - 2,850 um
     - 1

``repair_antennas`` has no way to leave clock nets out. So the stage no longer repairs antennas before its route (not on the replaced route, where e6's diodes missed, and not on its own global route), and a new stage after it does (below). The legalization after the new repair also moves only the new and resized cells now: e8's moved 22 clock-tree cells by up to 10 um, and each move routes a clock net again.

x1 and x2: one antenna round on the routed database
---------------------------------------------------

x1 and x2 read e6's ECO database, ran ``repair_antennas`` on the detailed route (1 iteration, 30% margin) and routed again (24 rounds).

- The repair found 873 violations at its margin and added 3,250 diodes in 32 s.
- x1's route stopped with DRT-1231 at u_fetch/fetch_pc[23]/RESET_B (net818). x2 removed that net's wires and started the route again in a new session, the ECO stage's cure.
- x2's second attempt reached 0 markers in 2,578 s on 4 threads and left 80 antenna nets of 535.
- 20 of the 1,193 clock nets changed: a diode each, and up to 155 um more wire (clock_express_32_repeated_net, 2,497 um to 2,652 um). Timing was not measured on x2's database.

The new antenna stage (``flow/antenna.tcl``, ``make antenna``, ``ANTENNA_ROUNDS=1``) runs x2's round on the ECO's database into ``5_4_antenna.odb``, which the final stage and the B step read. Its first full run is run r11 (``r9-signoff.rst``).

e9 ran the stage of commit cdf82e5 on a copy of n8's folder with ``ECO_ROUTE_ATTEMPTS=0`` (2 threads), so that it stopped before its route session, as it should with no attempt. On the global route's estimate the new repair left hold at 0.408 ns at ss and 0.081 ns at ff, setup at -0.369 ns and 14 slew pins (293 cells added in 118 s).

r10: the repair on the global route stops in the global router
---------------------------------------------------------------

Run r10 is ``make signoff`` (``JOBS=7``) in a fresh clone of commit cdf82e5. Its detailed route at 7 threads differs from n8's and r9's at 8 (28 markers and 281 antenna nets against 30 and 276). In the ECO stage, after the whole-design global route (216 s; setup -0.404 ns, hold 0.347 ns at ss and 0.042 ns at ff, 486 slew pins on its estimate), ``repair_design`` stopped at its first net in the global router's incremental route: ``[ERROR GRT-0183] Net net7192: heap underflow during 3D maze routing.`` Commit 38fe63f caught that stop and routed the whole design globally again. In the same folder the stage then stopped in that route with ``[ERROR GRT-0187] In 3D maze routing, type 1 node shift, cnt_n1A1 is 1.`` The stage went back to 61b80bc's in commit 3caa5f9. The repair on the global route is not in the flow, and r10 has no database after its detailed route.

What was not done
-----------------

- e8's figures after the route come from the stage's own extraction. e8 was not taken through sign-off, since its hold misses rule it out.
- The repair on the global route's estimate, with the new cells legalized alone, never ran through a route: e9 stopped before its route, and r10 stopped in the global router. The GRT-0183 stop was not reduced to a small case.
- x2 ran one round. The 80 nets that it left were not repaired again.
