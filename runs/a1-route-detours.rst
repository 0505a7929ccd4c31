Runs a1, a2, g1, g2 and d1: detours in the global route
=========================================================

Cause
-----

Run n7's three failing setup paths at ss (-0.732 ns, ``n7-signoff.rst``) spent most of their time in wires, not cells. On the worst, from u_reader/pointer_q[10] to u_reader/walking, the nand2_1 u_reader/_4003_ took 1.550 ns with 3.4 fF of load, and the inv_4 u_reader/_3766_ 1.684 ns: the delay of the wire in front of each. The net in front of _4003_, u_reader/net3983, spans 541 um (half perimeter of its pins' box), and sign-off's extraction read 4.1 kohm from its driver to that pin. n7's final DEF routes it through a met2 run from y 566 um down to y 73 um, a met1 run along the core's south edge from x 1,267 to 1,815 um, and a met2 run back up to y 658 um: about 2,450 um of wire for a net whose pins lie between y 655 and 811 um.

It was no single net. Counted by ``scripts/route_detours.py`` (committed with this record), n7's final DEF has 421 nets whose wire is longer than twice their half perimeter plus 100 um, 505 mm of wire beyond their half perimeters, many routed out to the die's south or north edge and back. The detailed route before the ECO (n7's 5_2_route) already had 406 such nets and 475 mm, and ``scripts/guide_detours.tcl`` (also committed) reads 423 nets and 543 mm from the global route's guides in n7's 5_1_grt: the global route made them. u_reader/net3983 was 2,199 um long in the detailed route, before any ECO edit. Only 134 of n7's 434 detoured nets in the detailed route (the scratch count before the script) carried antenna diodes, so the diodes' incremental routes were not the main cause.

The global route kept back half of met1 and a quarter of met2 for the detailed router (``flow/groute.tcl``, since r3). Its rip-up rounds then cleared the last overflow of the row gap, where the lanes sit between the two SRAM rows and every east-west wire of the field crosses, by sending nets round the SRAM columns through the empty south and north bands. n7's detailed route had reached no marker from those guides, so the kept-back capacity was larger than the detailed router needed.

Runs
----

Each run started from n7's databases (commit b393714's netlist and scripts, and the scripts of d321b5e for a1, g1 and g2). a1 and a2 ran the global-route stage alone on n7's clock-tree database at 3 threads; g1, g2 and d1 rebuilt from n7's scan database through the global route at 5 threads. Detours are ``scripts/guide_detours.tcl`` on each 5_1_grt database, counted after the antenna repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Rounds to no overflow
     - Setup on the route's wires at ss
     - Diodes, then setup at ss
     - Detoured nets, wire beyond half perimeter
   * - n7
     - layer adjustments 0.5 0.25 0.0 0.0 0.1
     - 24 (268 s)
     - -0.383 ns
     - 4,499, -0.934 ns
     - 423, 543 mm
   * - a1
     - adjustments 0.3 0.15 0.0 0.0 0.1 (``GROUTE_ADJUSTMENTS``)
     - 18 (192 s)
     - -0.328 ns
     - 3,162, -0.352 ns
     - 241, 238 mm
   * - a2
     - n7's adjustments, ``-critical_nets_percentage 10`` (``GROUTE_ARGS``)
     - 24 (296 s)
     - -0.383 ns
     - 4,499, -0.934 ns
     - 423, 543 mm, the same route as n7's
   * - g1
     - row gap 350 um, north band 458 um (``FLOORPLAN_GAP=350``), n7's adjustments
     - 24 (382 s)
     - -1.279 ns
     - 6,365 in 6,654 s, -10.208 ns
     - 488, 551 mm
   * - g2
     - row gap 450 um, north band 354 um (``FLOORPLAN_GAP=450``)
     - none: 397 tracks left after 100 rounds (1,735 s)
     - 
     - 
     - 
   * - d1
     - placement density 40% (``PLACE_DENSITY=0.40``)
     - stopped at round 63 of 100
     - 
     - 
     - 

a1 was then routed in detail at 8 threads: 2,613 s over two passes, ending at 30 markers and 276 antenna nets (n7: 1,694 s, no marker, 270 antenna nets). The first rounds read 62,728, 36,485 and 32,957 violations where n7's read 52,187, 24,470 and 22,854. The run n8 (``n8-signoff.rst``) made the same global and detailed routes from a clean clone at d321b5e, and its ECO stage then read its routed design at +0.027 ns of setup at ss before any edit, with 2,747 slew violations, where n7's ECO read -1.183 ns and 4,637. ``scripts/route_detours.py`` reads 253 detoured nets and 226 mm in n8's detailed route (n7: 406 and 475 mm); u_reader/net3983 is 567 um long there.

A wider gap moved the field's cells apart without giving the crossing wires a shorter way (g1), or overflowed (g2); lower density spread the lanes further and took more rounds (d1). ``-critical_nets_percentage`` changed nothing in this version of the router (a2). ``flow/groute.tcl`` now keeps back 0.3 of met1 and 0.15 of met2; the row gap stays at 250 um and the density at 50%.

Open
----

- The detailed route from a1's guides ends at 30 markers where n7's ended at none; the ECO's route of the whole design then leaves 9 (n8). The ECO stage's own incremental global route keeps met1 and met2 at full capacity, as before.
- 253 nets still detour; the worst are two- and three-pin repair-buffer nets between the lanes and the traverse.
