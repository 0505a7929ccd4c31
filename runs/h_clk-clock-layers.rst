Run h_clk: clock wires on met1 and met2 after global route
==========================================================

Runs h_clk are global routes of m2's clock tree (commit 4fac085's flow, ``build/m2/4_cts.odb``) with one setting changed at a time. They follow a finding of m2: the core_clk express wires, which drive only clkinv_16 and clkbuf_16 inputs, ran partly on met1 and met2 although the stage sets ``set_routing_layers -clock met3-met5``, and the insertion delay at ss on the route's wires reached 4.713 ns.

Cause
-----

The router takes these nets as clock nets (GRT-0019 counts all 1,218 nets of type CLOCK) and reads the clock layers as met3 to met5. A route with no rip-up round kept every express, repeated and zone wire on met3 to met5, with 40,460 tracks of overflow. So did every run that still had overflow at its end. Every run that reached zero overflow had express wire on met1 and met2. A route of the clock nets alone, with every signal net held, reached zero overflow after one more round and moved the vertical run of clock_express_2_net at x 1,235 to 1,242 um from met4 to met2, where met4 had none of its 8 tracks in use. A layer assignment after the last round therefore ignores the clock layers. No source of the router was read, so this is inferred from its results.

The rounds also drive the express wires out of the gap between the bank rows, where met3 had 353 to 364 of 375 tracks in use at x 1,000 to 1,800 um. The repeated express nets grew from 27,331 um in the first pass to 55,497 um after 28 rounds. clock_express_12_repeated_net, for example, left the gap at y 752 um for the south edge of the core and came back.

Fix
---

The stage now routes resistance-aware (``global_route -resistance_aware``). It keeps zero overflow and brings most of the express wire back to met3 to met5. The figures are on global-route wires with propagated clocks, over every core_clk register clock pin but the SRAMs and spares, at ss. "Low" is the guide length of the express and repeated nets on met1 and met2.

.. list-table::
   :header-rows: 1

   * - Run
     - Low (um)
     - Insertion min / mean / max (ns)
     - Overflow
     - Global route
     - Setup WNS / TNS (ns)
     - Hold ss / ff (ns)
   * - before (m3's settings)
     - 15,435
     - 2.448 / 3.275 / 4.489
     - 0
     - 539 s
     - -1.774 / -12.8
     - -0.408 / -0.307
   * - resistance-aware
     - 2,974
     - 2.384 / 3.060 / 3.751
     - 0
     - 596 s
     - -0.376 / -0.5
     - -0.154 / -0.132
   * - m3, after 4,237 diodes
     - 20,079
     - 2.448 / 3.351 / 4.679
     - 0
     - 407 s
     - -2.022 / -39.8
     - -0.808 / -0.471
   * - resistance-aware stage, after 5,405 diodes (m4)
     - 3,333
     - 2.383 / 3.038 / 3.750
     - 0
     - 446 s
     - -1.310 / -2.8
     - -0.000 / -0.122

Other settings did not help. ``-critical_nets_percentage`` changed the layers only by whether the route converged. With the layer adjustments at zero the route converged in 8 rounds at 3.325 ns, but the flow keeps met1 and met2 back for the detailed router. Double spacing on the 61 express nets had not converged after 132 rounds (2,400 s). Clocks on met4 and met5 only ended with 5,090 tracks of overflow. Two changes to the tree were tried and not kept. One express inverter per branch for the zones past 2 mm gave 3.557 ns with resistance-aware routing, but setup at ss fell to -0.699 ns at u_reader/bank_q[2], and it was not taken through antenna repair. Repeaters at each zone's x position left 48 tracks of overflow.

Open
----

- The insertion delay on global-route wires is still 3.750 ns against the 3.5 ns limit, and 3,333 um of express wire stays on met1 and met2 (clock_express_14_repeated_net 904 um, clock_express_35_repeated_net 800 um).
- The antenna repair on the guides places 5,405 diodes, 28% more than on m3.
- The setup slack at ss falls from -0.376 to -1.310 ns after the diodes.
- Why resistance-aware routing keeps the clock layers was not found. The router printed no count of nets that it routed that way.
- The 8-lane build was not routed this way.

The stage's database is run m4's start. m4's detailed route reached no marker in its first pass of 17 rounds (3,011 s on 6 threads) with 304 antenna nets, and 38 markers and 81 antenna nets after its first antenna round (3,530 diodes). Its second antenna round (1,088 diodes) stood at 75 markers after 11 rounds when the session ended, and wrote no database.

Far zones on the root (run h_clk2)
----------------------------------

On m4's global route the latest register (g_lane[3].u_lane/tile_head[156], 3.750 ns at ss) hangs on clock_express_14_repeated_net, whose 1,405 um of span took 3,160 um of route, 904 um of it on met2, since met3 in the gap between the bank rows is 60 to 100% full east of x 1,000 um. That net's wire took 0.366 ns and gave the zone buffer 1,190 ps of slew, against 0.034 ns and 346 ps at a register at the mean. The express nets 5, 12, 13 and 17 detoured the same way and came next (3.37 to 3.47 ns).

The tree stage now drives each of the 20 zones past 2 mm from a clkbuf_16 on the root net with a clkinv_16 repeater halfway, with no branch buffer between. The near zones are branched as before. Judged at global route from m2's placement (flow of 55033da with this change, 4 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - m4 (before)
     - far zones on the root
   * - insertion min / mean / max at ss (ns)
     - 2.383 / 3.038 / 3.750
     - 2.334 / 2.917 / 3.438
   * - max at tt / ff (ns)
     - 2.311 / 1.444
     - 2.117 / 1.342
   * - port register farthest from the mean at ss (ns)
     - -0.455
     - +0.464
   * - clock-pin slew at tt
     - 120.0 ps
     - 120.3 ps
   * - overflow
     - 0
     - 0
   * - setup at ss / hold at ff, new session on the stage's database (ns)
     - -1.320 / -0.122
     - -0.863 / -0.083

Most of the gain is the repeated net, now routed on met4 and met5 (0.130 ns of wire, 678 ps of slew at the zone), which the stronger inverter helped but doesn't ensure, and the root's 26 loads cost every path 0.13 ns. Four far nets still take 2.8 to 3.2 mm of route for 1.2 to 1.5 mm of span. A root of its own for each ten far zones left 50 tracks of overflow beside the pin and was not kept. The stage itself printed setup at -1.360 ns after the diodes, where a new session on the same database read -0.863 ns, on input-port paths into the reader whose budgets count from the register that the constraints pick at the mean arrival; the cause was not confirmed. The change has not been routed in detail or extracted, where the 3.5 ns limit applies, and the 8-lane build was not run.
