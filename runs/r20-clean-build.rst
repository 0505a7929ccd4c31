Run r20 and probes x13 to x15: a clean build, and the timing stage's route after DRT-1231
=========================================================================================

From a clean checkout of 203879e, ``make signoff`` stopped in the timing stage on two machines. Its route session ended with::

   [ERROR DRT-1231] Pin u_setup/_18554_/Y does not have access point
   Error: timing.tcl, 36 DRT-1231

The stage wrote no ``5_5_timing.odb``, and the final stage, GDS, both sign-off runs, the clock report, scan shift, the floorplan check, the views and the base-layer comparison's bad input then failed for want of it (``signoff: 6 passed, 4 open, 8 failed in 424 minutes``). The layouts r16 to r19 had run the timing stage only on run r15's antenna database, on which no route met DRT-1231.

What the stage does now
-----------------------

The ECO and antenna stages already start their route again in a new session after DRT-1231, with the wires of each named pin's net removed. The timing stage had no such loop. Now (commits ffcc7c5 and 4e72b51) each round's route runs in ``route_round`` (``flow/timing.tcl``), up to four attempts. After a route session that stops on DRT-1231, an access session reads the placed database and, for each pin that the router names:

- a net that has wires loses them, and the global router guides it again;
- a net that has none was laid from its guide in that route and still found no access point: the pin's cell moves two sites east and is legalized alone, with its old spot blocked, and its nets lose their wires and are guided again.

The session stops on a name that is no connected pin, on a port whose net has no wire, on a cell that is not movable or that legalization leaves in its spot, and on a net left without a guide. The stage stops on a route session that fails without DRT-1231, and after four attempts.

Run r20
-------

Run r20 is ``make build/flow/5_4_antenna.odb`` in a fresh clone of 203879e with an empty build folder, beside a read-only copy of the lock, at 8 threads (the flow's fixed thread count). It started at 03:31 UTC.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (8 threads)
     - Figures, against run r14 (the same inputs, a clean clone of 8e73f4f)
   * - Synthesis to the tree
     - 520 s
     - 556,945 um2 of cells after scan replacement, 10,499 flops replaced, the same core and die; after the tree setup +0.068 ns at ss and hold 0.049 ns at ff, as r14
   * - Global route
     - 348 s
     - no overflow; setup -1.141 ns at ss after the diodes (3,857), as r14
   * - Detailed route
     - 4,118 s
     - 2 router markers, 264 antenna nets, 0 unrouted nets (r14: 6 markers, 259 antenna nets)
   * - ECO
     - 3,485 s
     - 2,945 cells added (r14 2,961); 0 router markers and 540 antenna nets after its route of the whole design (r14 570); setup -0.567 ns at ss (r14 -0.481), hold -0.041 ns at ff, 1,142 slew pins at ss (r14 1,145)
   * - Antenna
     - 7,004 s
     - five rounds starting with 540, 69, 41, 57 and 58 nets over the ratio, each route at its first attempt with no marker (3,762, 742, 961, 253 and 300 s); 5 nets left (r15: 1, after routes of 2,897 to 1,219 s that each kept one met2 short)

So a clean build matches r14 up to the global route and differs from the detailed route on, though the inputs and the thread count are the same. r19's layout can't be rebuilt from the committed files, and a clean build makes a layout of its own.

The clone was then pulled to 4e72b51, whose timing stage has the route attempts; ``make -n`` named the timing stage as the first to run, the stamps keeping every stage before it. ``make signoff`` (``JOBS=8``) started at 07:51 UTC.

Timing stage, as far as it had run when this record was written:

.. list-table::
   :header-rows: 1

   * - Round
     - Start, on the routed extraction
     - Repair
     - Route
     - Result
   * - 1
     - setup -0.623 ns at ss, hold -0.083 ns at ff; 5 antenna nets, 4 nets over the slew or capacitance limit at ss
     - the enable plan moved lanes 0 and 1 as in r19 (``_5088_`` 285 um and ``_5541_`` 278 um from ``load_slew3653``); 75 diodes; 153 cells new, resized or moved, 111 added; 172 nets laid again
     - first attempt, 769 s, no marker
     - setup +0.067 ns at ss, 11 slew pins, 5 antenna nets, no marker, no broken net
   * - 2
     - setup +0.067 ns, hold 0.057 ns at ff; 5 antenna nets, 2 nets over the slew or capacitance limit
     - 41 diodes; 56 cells new or resized, 45 added; 47 nets laid again
     - first attempt stopped on DRT-1231 (below); second attempt 2,023 s, no marker
     - setup +0.118 ns at ss, 1 slew pin, 1 antenna net, no marker, no broken net

Round 2's first route session stopped in its third iteration on the pin of the report, ``[ERROR DRT-1231] Pin u_setup/_18554_/Y does not have access point``. Its net ``u_setup/edge_sum[13]`` had wires there, which round 2 had not removed. The access session removed them and the global router guided the net again, and the second attempt routed on.

Round 3 (19 cells new or resized, 18 added, 8 nets laid again) then stopped the stage: its route session ended with ``[ERROR DRT-0218] Guide is not connected to design for net slew_buffer_t1_4_net``, a net that round 1's slew buffering made, and ``route_round`` stops on any failure other than DRT-1231. So r20 has no timing database, final database, GDS or sign-off, and ``make signoff``'s later steps failed for want of them; its views step started the timing stage again (at 4 threads), and that was stopped. Its cause and mend are in the record of run r21, which went on from r20's antenna database: the repair session's antenna repair had written that net's guides again without the straight corridor that round 2 gave it.

Probe x13
---------

Probe x13 ran the timing stage of ffcc7c5 (``route_round`` with the access session's first version, whose moved cell could be legalized back into its spot) at 4 threads on a copy of r20's ECO database in place of the antenna database, outside the tree, since r20's antenna database did not yet exist. That database has 540 antenna nets where an antenna database has few, so the stage's first round is far larger than on an antenna database.

Its first round started with 540 antenna nets and 226 nets over the slew or capacitance limit at ss, added 3,300 diodes, made 3,927 cells new, resized or moved (3,893 added) and laid 1,721 nets again. The enable plan moved the same gates as in r19. The route ran for 88 minutes without DRT-1231 and stood at 201 markers in its 14th iteration when it was stopped, to free its threads for CI and r20's timing stage, which then ran on the real antenna database. x13 therefore says nothing about sign-off.

Probe x14
---------

Probe x14 ran the access session of 4e72b51 on a copy of x13's placed database of round 1 (after its guide session, before its route), with two pins named as if the router had stopped on them: ``u_setup/_18554_/Y``, whose net ``u_setup/edge_sum[13]`` had no wire there (the repair had touched it), and ``u_traverse/_2951_/Y``, whose net ``u_traverse/_2817_`` had one. The session removed the wires of ``u_traverse/_2817_``, moved ``u_setup/_18554_`` (xnor2_2) from (1844.60, 1436.16) to (1846.44, 1428.00) um, and each net of that cell had new guides at its new pins. The route session then ran on that database at 4 threads: it ran for 16 iterations without DRT-1231, at 134 markers in the 16th after 2 h 45 min, on a first round as large as x13's, and ended with the session. So the router found an access point for the moved cell's pins in every iteration that it ran; the route did not finish.

Probe x15
---------

Probe x15 ran the same access session on the same database with a pin that is no connected pin (``u_setup/_18554_/Q``) and with a port whose net had no wire (``m_axi_rdata[13]``). Each stopped the session with its message, and neither wrote a database.

Noticed
-------

- The pin lookup from a router message is now one procedure (``flow/router_pins.tcl``) for the timing stage and the B step; the ECO and antenna stages keep their own copies, since a change of either script reruns its stage.
- ``make signoff`` runs the flow again for each later step that needs the final database, so a failing stage runs again for each of them, at that step's thread count.
- A clean build's detailed route differs from r14's with the same inputs and thread count, so "a run repeats exactly at a fixed thread count" does not hold for the detailed route here.
